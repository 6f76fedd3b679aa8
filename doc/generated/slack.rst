.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r40-build/ (run r40, commit 2493d36). Do not edit.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +35.7
     - +23.5
   * - func
     - TT
     - +154.5
     - +14.0
   * - func
     - FF
     - +203.6
     - +7.4
   * - shift
     - SS
     - +779.2
     - +26.4
   * - shift
     - TT
     - +819.6
     - +14.0
   * - shift
     - FF
     - +842.1
     - +5.9
