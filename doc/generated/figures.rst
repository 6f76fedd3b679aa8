.. Written by scripts/doc_tables.py from build/ (run r29, commit 7704903). Do not edit.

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
     - 47,562
   * - Placed cells, with tree, repair, hold and tap cells
     - 56,624
   * - Registers
     - 11,258
   * - Cell area, register-file area
     - 8,616.8 um2, 4,494.3 um2
   * - Utilization of the core
     - 60.3%
   * - Signal wire, vias
     - 428.8 mm, 565,174
   * - Router and DRC violations
     - 0, 0
   * - Clock latency, clock skew, port skew
     - 282.0 ps, 39.7 ps, 23.8 ps
   * - Sustained rate, two layers per tile (window, whole stream)
     - 99.8%, 86.2%
   * - Sustained rate, one layer per tile (window, whole stream)
     - 95.5%, 80.4%
   * - Line and branch coverage
     - 99.8%, 99.3%
