.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r39-build/ (run r39, commit c8d463c). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Die
     - 185.76 x 125.28 um, 23,272 um2
   * - Core
     - 181.44 x 120.96 um
   * - Cells after synthesis
     - 47,172
   * - Placed cells, with tree, repair, hold and tap cells
     - 52,240
   * - Registers
     - 11,289
   * - Cell area, register-file area
     - 8,381.6 um2, 4,494.3 um2
   * - Utilization of the core
     - 59.3%
   * - Signal wire, vias
     - 450.8 mm, 558,197
   * - Router and DRC violations
     - 0, 0
   * - Clock latency, clock skew, port skew
     - 284.1 ps, 31.9 ps, 20.9 ps
   * - Sustained rate, two layers per tile (window, whole stream)
     - 99.8%, 86.2%
   * - Sustained rate, one layer per tile (window, whole stream)
     - 95.4%, 93.1%
   * - Line and branch coverage
     - 99.8%, 99.7%
