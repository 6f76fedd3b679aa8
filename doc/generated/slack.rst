.. Written by scripts/doc_tables.py from build/ (run r18, commit 918d8d4). Do not edit.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +35.8
     - +11.8
   * - func
     - TT
     - +162.3
     - +8.2
   * - func
     - FF
     - +213.5
     - +2.8
   * - shift
     - SS
     - +3105.4
     - +11.8
   * - shift
     - TT
     - +3346.0
     - +8.2
   * - shift
     - FF
     - +3478.1
     - +2.8
