.. Written by scripts/doc_tables.py from build/ (run r23, commit 8942081). Do not edit.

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
     - 62,361
     - 1,775.0
     - 1,791.0
     - -0.9
     - yes
     - 12,176.3
     - 13,539.5
     - -10.1
     - **no**
   * - M3
     - 101,739
     - 3,189.5
     - 3,130.0
     - +1.9
     - yes
     - 17,519.3
     - 16,865.6
     - +3.9
     - yes
   * - M4
     - 97,633
     - 1,810.1
     - 1,741.7
     - +3.9
     - yes
     - 17,633.6
     - 17,881.7
     - -1.4
     - yes
   * - M5
     - 70,798
     - 1,387.5
     - 1,340.6
     - +3.5
     - yes
     - 14,616.3
     - 14,306.8
     - +2.2
     - yes
   * - M6
     - 64,351
     - 911.1
     - 756.4
     - +20.5
     - **no**
     - 12,655.4
     - 10,501.9
     - +20.5
     - **no**
   * - M7
     - 38,288
     - 547.8
     - 473.4
     - +15.7
     - **no**
     - 6,953.0
     - 6,702.7
     - +3.7
     - yes

Outside 5% in this run: M2 C -10.1%, M6 R +20.5%, M6 C +20.5%, M7 R +15.7%.
