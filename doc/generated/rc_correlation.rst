.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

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
     - 63,616
     - 1,859.8
     - 1,832.5
     - +1.5
     - yes
     - 13,916.4
     - 13,521.2
     - +2.9
     - yes
   * - M3
     - 98,404
     - 3,286.4
     - 3,019.0
     - +8.9
     - **no**
     - 17,862.7
     - 15,756.9
     - +13.4
     - **no**
   * - M4
     - 103,903
     - 1,911.3
     - 1,855.9
     - +3.0
     - yes
     - 18,574.8
     - 18,823.4
     - -1.3
     - yes
   * - M5
     - 79,600
     - 1,447.9
     - 1,509.8
     - -4.1
     - yes
     - 15,014.0
     - 15,902.5
     - -5.6
     - **no**
   * - M6
     - 70,926
     - 987.6
     - 833.7
     - +18.5
     - **no**
     - 13,735.6
     - 12,281.3
     - +11.8
     - **no**
   * - M7
     - 43,303
     - 599.1
     - 535.7
     - +11.8
     - **no**
     - 7,445.4
     - 7,439.5
     - +0.1
     - yes

Outside 5% in this run: M3 R +8.9%, M3 C +13.4%, M5 C -5.6%, M6 R +18.5%, M6 C +11.8%, M7 R +11.8%.
