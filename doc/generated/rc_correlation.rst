.. Written by scripts/doc_tables.py from build/ (run reference, commit d367892). Do not edit.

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
     - 55,089
     - 1,577.7
     - 1,578.3
     - -0.0
     - yes
     - 10,706.0
     - 11,022.4
     - -2.9
     - yes
   * - M3
     - 96,107
     - 3,096.9
     - 2,952.2
     - +4.9
     - yes
     - 17,288.3
     - 17,028.4
     - +1.5
     - yes
   * - M4
     - 95,958
     - 1,751.1
     - 1,713.7
     - +2.2
     - yes
     - 16,964.1
     - 17,143.5
     - -1.0
     - yes
   * - M5
     - 68,102
     - 1,331.6
     - 1,290.7
     - +3.2
     - yes
     - 14,377.5
     - 14,218.8
     - +1.1
     - yes
   * - M6
     - 70,279
     - 975.4
     - 825.7
     - +18.1
     - **no**
     - 14,252.6
     - 12,991.9
     - +9.7
     - **no**
   * - M7
     - 39,764
     - 523.1
     - 490.6
     - +6.6
     - **no**
     - 6,765.8
     - 7,053.8
     - -4.1
     - yes

Outside 5% in this run: M6 R +18.1%, M6 C +9.7%, M7 R +6.6%.
