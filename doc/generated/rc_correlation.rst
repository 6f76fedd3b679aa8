.. Written by scripts/doc_tables.py from build/ (run r29, commit 7704903). Do not edit.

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
     - 59,154
     - 1,699.9
     - 1,704.3
     - -0.3
     - yes
     - 12,965.5
     - 13,122.4
     - -1.2
     - yes
   * - M3
     - 95,411
     - 3,142.0
     - 2,922.8
     - +7.5
     - **no**
     - 17,295.7
     - 15,429.0
     - +12.1
     - **no**
   * - M4
     - 96,333
     - 1,800.3
     - 1,719.1
     - +4.7
     - yes
     - 17,527.4
     - 17,327.4
     - +1.2
     - yes
   * - M5
     - 73,336
     - 1,372.0
     - 1,391.7
     - -1.4
     - yes
     - 14,507.7
     - 15,262.0
     - -4.9
     - yes
   * - M6
     - 65,617
     - 903.7
     - 770.5
     - +17.3
     - **no**
     - 12,550.9
     - 10,965.5
     - +14.5
     - **no**
   * - M7
     - 39,656
     - 542.7
     - 491.0
     - +10.5
     - **no**
     - 6,937.7
     - 7,137.2
     - -2.8
     - yes

Outside 5% in this run: M3 R +7.5%, M3 C +12.1%, M6 R +17.3%, M6 C +14.5%, M7 R +10.5%.
