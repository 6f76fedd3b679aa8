.. Written by scripts/doc_tables.py from build/ (run r18, commit 918d8d4). Do not edit.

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
     - 56,102
     - 1,616.6
     - 1,607.5
     - +0.6
     - yes
     - 10,998.6
     - 11,846.6
     - -7.2
     - **no**
   * - M3
     - 90,559
     - 2,959.3
     - 2,780.9
     - +6.4
     - **no**
     - 16,094.2
     - 14,837.9
     - +8.5
     - **no**
   * - M4
     - 97,691
     - 1,810.8
     - 1,745.8
     - +3.7
     - yes
     - 17,707.0
     - 18,039.1
     - -1.8
     - yes
   * - M5
     - 67,812
     - 1,288.9
     - 1,285.9
     - +0.2
     - yes
     - 13,426.1
     - 13,789.5
     - -2.6
     - yes
   * - M6
     - 69,979
     - 956.7
     - 820.2
     - +16.6
     - **no**
     - 13,692.8
     - 12,137.5
     - +12.8
     - **no**
   * - M7
     - 39,514
     - 522.4
     - 488.5
     - +6.9
     - **no**
     - 6,514.8
     - 6,976.5
     - -6.6
     - **no**

Outside 5% in this run: M2 C -7.2%, M3 R +6.4%, M3 C +8.5%, M6 R +16.6%, M6 C +12.8%, M7 R +6.9%, M7 C -6.6%.
