.. Written by scripts/doc_tables.py from build/ (run r23, commit 8942081). Do not edit.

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
     - 92.78
     - ``4459bc4982487aa9``
   * - ``rop.lef``
     - SS
     - func
     - 0.16
     - ``f1b046ba30c1320e``
   * - ``rop.v``
     - SS
     - func
     - 7.44
     - ``284b9a4efa9dc860``
   * - ``rop_SS.lib``
     - SS
     - func
     - 2.54
     - ``018165aceefbf0ad``
   * - ``rop_TT.lib``
     - TT
     - func
     - 2.60
     - ``42f6b8e3633d49cf``
   * - ``rop_FF.lib``
     - FF
     - func
     - 2.58
     - ``06d1dbd1308200ff``
   * - ``rop_SS.spef``
     - SS
     - all
     - 61.78
     - ``39142dfe3d5b7d48``
   * - ``rop_TT.spef``
     - TT
     - all
     - 61.78
     - ``877c42aba63ceb71``
   * - ``rop_FF.spef``
     - FF
     - all
     - 61.78
     - ``737a93ef3008b16d``
   * - ``rop_func.sdc``
     - all
     - func
     - 0.39
     - ``30f2a51112e94b1d``
   * - ``rop_shift.sdc``
     - all
     - shift
     - 0.38
     - ``dad93231b748d11f``
