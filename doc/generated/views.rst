.. Written by scripts/doc_tables.py from build/ (run reference, commit d367892). Do not edit.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Mode
     - Size (MB)
     - SHA-256 (first 16)
   * - ``rop.gds``
     - none
     - none
     - 91.95
     - ``029c3876737c7222``
   * - ``rop.lef``
     - SS
     - func
     - 0.16
     - ``dc3557d93153ea4b``
   * - ``rop.v``
     - SS
     - func
     - 10.71
     - ``2668889f171d8e02``
   * - ``rop_SS.lib``
     - SS
     - func
     - 2.59
     - ``237bf06f722b38c3``
   * - ``rop_TT.lib``
     - TT
     - func
     - 2.63
     - ``e8ee6bb700a38f72``
   * - ``rop_FF.lib``
     - FF
     - func
     - 2.61
     - ``7a72559c0fbaef51``
   * - ``rop_SS.spef``
     - SS
     - all
     - 59.70
     - ``5b14de6270fe0004``
   * - ``rop_TT.spef``
     - TT
     - all
     - 59.70
     - ``114c8c86bed353f4``
   * - ``rop_FF.spef``
     - FF
     - all
     - 59.70
     - ``eb9d67104d14bcd6``
   * - ``rop_func.sdc``
     - all
     - func
     - 0.39
     - ``2e851875340dce16``
   * - ``rop_shift.sdc``
     - all
     - shift
     - 0.39
     - ``ece196137b600359``
