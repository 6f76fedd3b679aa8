.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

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
     - 47,551
   * - Placed cells, with tree, repair, hold and tap cells
     - 52,671
   * - Registers
     - 11,299
   * - Cell area, register-file area
     - 8,418.9 um2, 4,494.3 um2
   * - Utilization of the core
     - 59.4%
   * - Signal wire, vias
     - 459.1 mm, 562,679
   * - Router and DRC violations
     - 0, 0
   * - Clock latency, clock skew, port skew
     - 285.0 ps, 30.5 ps, 11.2 ps
   * - Sustained rate, two layers per tile (window, whole stream)
     - 99.8%, 86.2%
   * - Sustained rate, one layer per tile (window, whole stream)
     - 95.4%, 93.1%
   * - Line and branch coverage
     - 99.8%, 99.7%
