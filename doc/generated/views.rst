.. Written by scripts/doc_tables.py from build/ (run r24, commit e292409). Do not edit.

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
     - ``6c5b24e2cad0616b``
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
     - 2.78
     - ``83a4ee9954fe162d``
   * - ``rop_TT.lib``
     - TT
     - func
     - 2.85
     - ``3ab020e57f3e725f``
   * - ``rop_FF.lib``
     - FF
     - func
     - 2.80
     - ``8d704b98cfadf51d``
   * - ``rop_SS.spef``
     - SS
     - all
     - 61.13
     - ``76d425bf028a9d91``
   * - ``rop_TT.spef``
     - TT
     - all
     - 61.13
     - ``18f4861f7d1f1d9e``
   * - ``rop_FF.spef``
     - FF
     - all
     - 61.13
     - ``c7d6194463834d6a``
   * - ``rop_func.sdc``
     - all
     - func
     - 0.40
     - ``f445f9e29e7ba6f0``
   * - ``rop_shift.sdc``
     - all
     - shift
     - 0.39
     - ``ee9c32288c9c3d0c``
