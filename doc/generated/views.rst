.. Written by scripts/doc_tables.py from build/ (run r26, commit 31ffafc). Do not edit.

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
     - ``f51962589a88a24c``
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
     - 2.80
     - ``59470a965defee6a``
   * - ``rop_TT.lib``
     - TT
     - func
     - 2.88
     - ``51ba96e8bdb603c8``
   * - ``rop_FF.lib``
     - FF
     - func
     - 2.82
     - ``0301f23c542ace88``
   * - ``rop_SS.spef``
     - SS
     - all
     - 70.58
     - ``33cab973449c1a12``
   * - ``rop_TT.spef``
     - TT
     - all
     - 70.58
     - ``3a799d24c472b0db``
   * - ``rop_FF.spef``
     - FF
     - all
     - 70.58
     - ``fcd8b88207b98ea6``
   * - ``rop_func_SS.sdc``
     - SS
     - func
     - 0.38
     - ``f3012739118731e4``
   * - ``rop_func_TT.sdc``
     - TT
     - func
     - 0.39
     - ``b5a9472ec4278c40``
   * - ``rop_func_FF.sdc``
     - FF
     - func
     - 0.40
     - ``7f28d294a52851ef``
   * - ``rop_shift_SS.sdc``
     - SS
     - shift
     - 0.37
     - ``dc97bd5ca0a3c0e5``
   * - ``rop_shift_TT.sdc``
     - TT
     - shift
     - 0.38
     - ``99a676bf664c35b4``
   * - ``rop_shift_FF.sdc``
     - FF
     - shift
     - 0.39
     - ``a9b64cddca4d04e1``
