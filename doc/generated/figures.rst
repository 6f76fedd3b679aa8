.. Written by scripts/doc_tables.py from /work/r20/build/ (run r20, commit 6e4574e). Do not edit.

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
     - 44,663
   * - Placed cells, with tree, repair, hold and tap cells
     - 53,685
   * - Registers
     - 11,248
   * - Cell area, register-file area
     - 8,453.5 um2, 4,494.3 um2
   * - Utilization of the core
     - 59.6%
   * - Signal wire, vias
     - 423.7 mm, 556,297
   * - Router and DRC violations
     - 0, 0
   * - Clock latency, clock skew, port skew
     - 300.3 ps, 38.7 ps, 26.4 ps
   * - Sustained rate, two layers per tile (window, whole stream)
     - 99.8%, 86.2%
   * - Sustained rate, one layer per tile (window, whole stream)
     - 95.5%, 80.4%
   * - Line and branch coverage
     - 99.8%, 99.3%
