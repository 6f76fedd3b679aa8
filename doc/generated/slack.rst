.. Written by scripts/doc_tables.py from build/ (run reference, commit d367892). Do not edit.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +38.1
     - +17.9
   * - func
     - TT
     - +152.6
     - +9.3
   * - func
     - FF
     - +204.2
     - +3.7
   * - shift
     - SS
     - +3081.6
     - +17.9
   * - shift
     - TT
     - +3335.1
     - +9.3
   * - shift
     - FF
     - +3470.4
     - +3.7
