.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Power on ``test=workload``, mode func, TT
     - 103.6 mW
   * - of it in the register files
     - 71.1 mW
   * - internal, switching, leakage
     - 47.3, 14.1, 2.17 mW
   * - clock network
     - 6.2 mW
   * - Static IR drop, VDD
     - 1.1611 % (at most 3), 8.13 mV at u_tile_buffer.u_slot0_c3.u_macro (145.606, 106.464)
   * - Feed of VDD
     - 54 points on M9 straps under 15 bumps
   * - Static IR drop, VSS
     - 0.92514 % (at most 3), 6.48 mV at u_tile_buffer.u_slot0_c2.u_macro (127.246, 106.08)
   * - Feed of VSS
     - 54 points on M9 straps under 15 bumps
