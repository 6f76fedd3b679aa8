.. Written by scripts/doc_tables.py from build/ (run r23, commit 8942081). Do not edit.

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
     - 59,215
   * - Registers
     - 11,258
   * - Cell area, register-file area
     - 8,853.4 um2, 4,494.3 um2
   * - Utilization of the core
     - 61.4%
   * - Signal wire, vias
     - 434.5 mm, 577,348
   * - Router and DRC violations
     - 0, 0
   * - Clock latency, clock skew, port skew
     - 282.7 ps, 41.0 ps, 24.2 ps
   * - Sustained rate, two layers per tile (window, whole stream)
     - 99.8%, 86.2%
   * - Sustained rate, one layer per tile (window, whole stream)
     - 95.5%, 80.4%
   * - Line and branch coverage
     - 99.8%, 99.3%
