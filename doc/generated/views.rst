.. Written by scripts/doc_tables.py from build/ (run r29, commit 7704903). Do not edit.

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
     - 92.04
     - ``a4a5297697e2027e``
   * - ``rop.lef``
     - SS
     - func
     - 0.16
     - ``f1b046ba30c1320e``
   * - ``rop.v``
     - SS
     - func
     - 7.17
     - ``32152ecb845584af``
   * - ``rop_SS.lib``
     - SS
     - func
     - 2.81
     - ``ce525e02667b7883``
   * - ``rop_TT.lib``
     - TT
     - func
     - 2.88
     - ``ca56d6e083dc2fad``
   * - ``rop_FF.lib``
     - FF
     - func
     - 2.82
     - ``0cc0b3ddced792d3``
   * - ``rop_SS.spef``
     - SS
     - all
     - 98.66
     - ``c8d117686230b9cb``
   * - ``rop_TT.spef``
     - TT
     - all
     - 98.66
     - ``c8d117686230b9cb``
   * - ``rop_FF.spef``
     - FF
     - all
     - 98.66
     - ``c8d117686230b9cb``
   * - ``rop_func_SS.sdc``
     - SS
     - func
     - 0.37
     - ``61ea86710a4ae075``
   * - ``rop_func_TT.sdc``
     - TT
     - func
     - 0.35
     - ``b448e6fbf1ae9c97``
   * - ``rop_func_FF.sdc``
     - FF
     - func
     - 0.40
     - ``59d225881d6fb273``
   * - ``rop_shift_SS.sdc``
     - SS
     - shift
     - 0.36
     - ``815696bd789fcd28``
   * - ``rop_shift_TT.sdc``
     - TT
     - shift
     - 0.34
     - ``7ee969acc78eee32``
   * - ``rop_shift_FF.sdc``
     - FF
     - shift
     - 0.39
     - ``19795cd988e8b15d``
