.. Written by scripts/doc_tables.py from build/ (run reference, commit d367892). Do not edit.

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
     - 44,812
   * - Placed cells, with tree, repair, hold and tap cells
     - 54,604
   * - Registers
     - 11,248
   * - Cell area, register-file area
     - 8,508.4 um2, 4,494.3 um2
   * - Utilization of the core
     - 59.8%
   * - Signal wire, vias
     - 424.6 mm, 562,561
   * - Router and DRC violations
     - 0, 0
   * - Clock latency, clock skew, port skew
     - 268.2 ps, 35.4 ps, 22.6 ps
   * - Sustained rate, two layers per tile (window, whole stream)
     - 100.0%, 86.2%
   * - Sustained rate, one layer per tile (window, whole stream)
     - 94.6%, 79.6%
   * - Line and branch coverage
     - 98.8%, 98.2%
