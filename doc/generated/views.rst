.. Written by scripts/doc_tables.py from build/ (run r18, commit 918d8d4). Do not edit.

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
     - 91.22
     - ``909bf3c8c8320185``
   * - ``rop.lef``
     - SS
     - func
     - 0.16
     - ``e94e30fa1ecbc71c``
   * - ``rop.v``
     - SS
     - func
     - 6.84
     - ``befb38a5838ac812``
   * - ``rop_SS.lib``
     - SS
     - func
     - 2.58
     - ``6a0c0bc5dfd25f8c``
   * - ``rop_TT.lib``
     - TT
     - func
     - 2.62
     - ``f1558d291f1c716a``
   * - ``rop_FF.lib``
     - FF
     - func
     - 2.60
     - ``ae0677c0b707a6ec``
   * - ``rop_SS.spef``
     - SS
     - all
     - 59.13
     - ``412ed426f6058f15``
   * - ``rop_TT.spef``
     - TT
     - all
     - 59.13
     - ``dd4ce97dc51b6788``
   * - ``rop_FF.spef``
     - FF
     - all
     - 59.13
     - ``6c20156f9e7e0cd2``
   * - ``rop_func.sdc``
     - all
     - func
     - 0.39
     - ``94ba210f1048a8cc``
   * - ``rop_shift.sdc``
     - all
     - shift
     - 0.38
     - ``b2baef6f42dd7919``
