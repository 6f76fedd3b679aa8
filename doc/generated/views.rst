.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r39-build/ (run r39, commit c8d463c). Do not edit.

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
     - 92.05
     - ``176011a566f6d4f5``
   * - ``rop.lef``
     - SS
     - func
     - 0.16
     - ``e40a1257eddf853c``
   * - ``rop.v``
     - SS
     - func
     - 6.88
     - ``7be24e2d9eca4979``
   * - ``rop_SS.lib``
     - SS
     - func
     - 2.80
     - ``512305fd99aba5af``
   * - ``rop_TT.lib``
     - TT
     - func
     - 2.86
     - ``fdb46e7a4934c84d``
   * - ``rop_FF.lib``
     - FF
     - func
     - 2.82
     - ``eef0a954728a685b``
   * - ``rop_SS.spef``
     - SS
     - all
     - 98.97
     - ``80a4439a6e464760``
   * - ``rop_TT.spef``
     - TT
     - all
     - 98.97
     - ``80a4439a6e464760``
   * - ``rop_FF.spef``
     - FF
     - all
     - 98.97
     - ``80a4439a6e464760``
   * - ``rop_func_SS.sdc``
     - SS
     - func
     - 0.39
     - ``527a4dd55b7db10c``
   * - ``rop_func_TT.sdc``
     - TT
     - func
     - 0.38
     - ``a2275957b6bf42d4``
   * - ``rop_func_FF.sdc``
     - FF
     - func
     - 0.38
     - ``6be3137ef3398618``
   * - ``rop_shift_SS.sdc``
     - SS
     - shift
     - 0.39
     - ``7d1abc15baaff2ec``
   * - ``rop_shift_TT.sdc``
     - TT
     - shift
     - 0.38
     - ``707a9b5c7a46a4de``
   * - ``rop_shift_FF.sdc``
     - FF
     - shift
     - 0.38
     - ``32f1186a611be39b``
