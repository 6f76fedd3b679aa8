.. Written by scripts/doc_tables.py from /work/r20/build/ (run r20, commit 6e4574e). Do not edit.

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
     - 91.37
     - ``7d888a6933debb96``
   * - ``rop.lef``
     - SS
     - func
     - 0.16
     - ``37050099fb95b3b9``
   * - ``rop.v``
     - SS
     - func
     - 6.82
     - ``261d47e0af75977d``
   * - ``rop_SS.lib``
     - SS
     - func
     - 2.59
     - ``1cbcac045a330534``
   * - ``rop_TT.lib``
     - TT
     - func
     - 2.63
     - ``3bfa82e222d38bbf``
   * - ``rop_FF.lib``
     - FF
     - func
     - 2.61
     - ``6a7dfe850b30a5f7``
   * - ``rop_SS.spef``
     - SS
     - all
     - 59.57
     - ``494e1279a5c3a5ea``
   * - ``rop_TT.spef``
     - TT
     - all
     - 59.57
     - ``03625f2353176137``
   * - ``rop_FF.spef``
     - FF
     - all
     - 59.57
     - ``78013995d2298641``
   * - ``rop_func.sdc``
     - all
     - func
     - 0.39
     - ``5a0d0428d8195ebe``
   * - ``rop_shift.sdc``
     - all
     - shift
     - 0.38
     - ``73e89b3a26c7dadd``
