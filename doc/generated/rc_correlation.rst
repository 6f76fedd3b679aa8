.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r39-build/ (run r39, commit c8d463c). Do not edit.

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
     - 60,738
     - 1,810.5
     - 1,745.9
     - +3.7
     - yes
     - 13,617.2
     - 12,957.4
     - +5.1
     - **no**
   * - M3
     - 95,014
     - 3,232.0
     - 2,913.7
     - +10.9
     - **no**
     - 17,667.1
     - 15,223.0
     - +16.1
     - **no**
   * - M4
     - 102,908
     - 1,899.5
     - 1,839.6
     - +3.3
     - yes
     - 18,553.0
     - 19,136.8
     - -3.1
     - yes
   * - M5
     - 80,567
     - 1,435.6
     - 1,528.7
     - -6.1
     - **no**
     - 15,019.3
     - 16,367.1
     - -8.2
     - **no**
   * - M6
     - 70,267
     - 954.1
     - 825.2
     - +15.6
     - **no**
     - 13,227.3
     - 12,101.7
     - +9.3
     - **no**
   * - M7
     - 41,953
     - 580.8
     - 518.9
     - +11.9
     - **no**
     - 7,261.1
     - 7,545.7
     - -3.8
     - yes

Outside 5% in this run: M2 C +5.1%, M3 R +10.9%, M3 C +16.1%, M5 R -6.1%, M5 C -8.2%, M6 R +15.6%, M6 C +9.3%, M7 R +11.9%.
