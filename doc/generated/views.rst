.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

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
     - 92.39
     - ``3442f06dc544501c``
   * - ``rop.lef``
     - SS
     - func
     - 0.16
     - ``b038e402315ed311``
   * - ``rop.v``
     - SS
     - func
     - 6.92
     - ``fca54f8a8e21da39``
   * - ``rop_SS.lib``
     - SS
     - func
     - 2.79
     - ``b798f13348fa335d``
   * - ``rop_TT.lib``
     - TT
     - func
     - 2.82
     - ``8dfaefbe21ce8e0c``
   * - ``rop_FF.lib``
     - FF
     - func
     - 2.81
     - ``c95edac31085d5db``
   * - ``rop_SS.spef``
     - SS
     - all
     - 100.07
     - ``35127e9921e38dc7``
   * - ``rop_TT.spef``
     - TT
     - all
     - 100.07
     - ``35127e9921e38dc7``
   * - ``rop_FF.spef``
     - FF
     - all
     - 100.07
     - ``35127e9921e38dc7``
   * - ``rop_func_SS.sdc``
     - SS
     - func
     - 0.40
     - ``f4c6ecdd981d103f``
   * - ``rop_func_TT.sdc``
     - TT
     - func
     - 0.39
     - ``c1923e9854fd6a1f``
   * - ``rop_func_FF.sdc``
     - FF
     - func
     - 0.39
     - ``0400b6c4afbb7ea3``
   * - ``rop_shift_SS.sdc``
     - SS
     - shift
     - 0.41
     - ``290c9b56c9281196``
   * - ``rop_shift_TT.sdc``
     - TT
     - shift
     - 0.41
     - ``83c3a25c86d90b25``
   * - ``rop_shift_FF.sdc``
     - FF
     - shift
     - 0.41
     - ``7bee002bc01065b2``
