.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r40-build/ (run r40, commit 2493d36). Do not edit.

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
     - 92.27
     - ``ad7cfdafad8838f5``
   * - ``rop.lef``
     - SS
     - func
     - 0.16
     - ``85fe11de79dfbbdc``
   * - ``rop.v``
     - SS
     - func
     - 6.91
     - ``36a29d2f451014c4``
   * - ``rop_SS.lib``
     - SS
     - func
     - 2.78
     - ``dbca599b8a5faf50``
   * - ``rop_TT.lib``
     - TT
     - func
     - 2.82
     - ``e8b7c2e2692127ba``
   * - ``rop_FF.lib``
     - FF
     - func
     - 2.81
     - ``05bb4a628cc911d0``
   * - ``rop_SS.spef``
     - SS
     - all
     - 99.79
     - ``e6a8ba416395a606``
   * - ``rop_TT.spef``
     - TT
     - all
     - 99.79
     - ``e6a8ba416395a606``
   * - ``rop_FF.spef``
     - FF
     - all
     - 99.79
     - ``e6a8ba416395a606``
   * - ``rop_func_SS.sdc``
     - SS
     - func
     - 0.39
     - ``27952625d79328aa``
   * - ``rop_func_TT.sdc``
     - TT
     - func
     - 0.39
     - ``79441b4af6a4116f``
   * - ``rop_func_FF.sdc``
     - FF
     - func
     - 0.38
     - ``721787fe7332cfcc``
   * - ``rop_shift_SS.sdc``
     - SS
     - shift
     - 0.38
     - ``49606dc123c6e41b``
   * - ``rop_shift_TT.sdc``
     - TT
     - shift
     - 0.38
     - ``db563bdb535b7288``
   * - ``rop_shift_FF.sdc``
     - FF
     - shift
     - 0.37
     - ``50d8fd11dd1f31eb``
