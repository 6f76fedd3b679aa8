.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r40-build/ (run r40, commit 2493d36). Do not edit.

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
     - 62,216
     - 1,807.8
     - 1,786.2
     - +1.2
     - yes
     - 13,600.1
     - 13,437.5
     - +1.2
     - yes
   * - M3
     - 96,638
     - 3,216.6
     - 2,968.7
     - +8.4
     - **no**
     - 17,582.2
     - 15,941.3
     - +10.3
     - **no**
   * - M4
     - 102,038
     - 1,889.2
     - 1,823.1
     - +3.6
     - yes
     - 18,440.1
     - 18,493.5
     - -0.3
     - yes
   * - M5
     - 77,288
     - 1,402.3
     - 1,465.9
     - -4.3
     - yes
     - 14,622.5
     - 15,457.8
     - -5.4
     - **no**
   * - M6
     - 70,721
     - 976.7
     - 831.2
     - +17.5
     - **no**
     - 13,751.2
     - 12,252.4
     - +12.2
     - **no**
   * - M7
     - 40,148
     - 559.1
     - 495.9
     - +12.7
     - **no**
     - 7,009.1
     - 7,227.2
     - -3.0
     - yes

Outside 5% in this run: M3 R +8.4%, M3 C +10.3%, M5 C -5.4%, M6 R +17.5%, M6 C +12.2%, M7 R +12.7%.
