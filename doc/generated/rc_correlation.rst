.. Written by scripts/doc_tables.py from /work/r20/build/ (run r20, commit 6e4574e). Do not edit.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - R global route (kohm)
     - R extracted (kohm)
     - R error (%)
     - R within 5%
     - C global route (fF)
     - C extracted (fF)
     - C error (%)
     - C within 5%
   * - M1
     - 0
     - 0.0
     - 0.0
     - no wire
     - yes
     - 0.0
     - 0.0
     - no wire
     - yes
   * - M2
     - 55,297
     - 1,598.7
     - 1,589.5
     - +0.6
     - yes
     - 10,871.7
     - 11,348.6
     - -4.2
     - yes
   * - M3
     - 99,490
     - 3,140.8
     - 3,055.3
     - +2.8
     - yes
     - 17,440.9
     - 17,191.1
     - +1.5
     - yes
   * - M4
     - 97,173
     - 1,763.8
     - 1,736.1
     - +1.6
     - yes
     - 17,182.6
     - 17,670.3
     - -2.8
     - yes
   * - M5
     - 67,262
     - 1,318.0
     - 1,274.8
     - +3.4
     - yes
     - 14,100.1
     - 13,871.3
     - +1.6
     - yes
   * - M6
     - 66,779
     - 932.9
     - 783.7
     - +19.0
     - **no**
     - 13,064.9
     - 11,140.7
     - +17.3
     - **no**
   * - M7
     - 38,339
     - 529.8
     - 472.3
     - +12.2
     - **no**
     - 6,815.3
     - 7,044.6
     - -3.3
     - yes

Outside 5% in this run: M6 R +19.0%, M6 C +17.3%, M7 R +12.2%.
