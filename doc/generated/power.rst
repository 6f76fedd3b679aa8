.. Written by scripts/doc_tables.py from build/ (run r18, commit 918d8d4). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Power on ``test=workload``, mode func, TT
     - 169.6 mW
   * - of it in the register files
     - 137.3 mW
   * - internal, switching, leakage
     - 113.5, 14.0, 2.17 mW
   * - clock network
     - 5.8 mW
   * - Static IR drop, VDD
     - 2.0724 % (at most 3), 14.5 mV at macro_clock_driver_north_1 (109.62, 121.23)
   * - Feed of VDD
     - 54 points on M9 straps under 15 bumps
   * - Static IR drop, VSS
     - 1.7923 % (at most 3), 12.5 mV at u_tile_buffer.u_slot1_c2.u_macro (127.246, 18.72)
   * - Feed of VSS
     - 54 points on M9 straps under 15 bumps
