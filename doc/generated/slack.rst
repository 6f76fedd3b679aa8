.. Written by scripts/doc_tables.py from build/ (run r29, commit 7704903). Do not edit.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +30.0
     - +18.3
   * - func
     - TT
     - +159.5
     - +8.9
   * - func
     - FF
     - +215.1
     - +3.8
   * - shift
     - SS
     - +3013.0
     - +18.3
   * - shift
     - TT
     - +3294.5
     - +8.9
   * - shift
     - FF
     - +3450.2
     - +3.8
