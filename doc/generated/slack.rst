.. Written by scripts/doc_tables.py from /work/r20/build/ (run r20, commit 6e4574e). Do not edit.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +35.0
     - +16.6
   * - func
     - TT
     - +162.3
     - +9.6
   * - func
     - FF
     - +211.0
     - +3.0
   * - shift
     - SS
     - +3070.1
     - +16.6
   * - shift
     - TT
     - +3336.1
     - +9.6
   * - shift
     - FF
     - +3482.2
     - +3.0
