.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +35.9
     - +24.3
   * - func
     - TT
     - +154.7
     - +12.1
   * - func
     - FF
     - +207.4
     - +3.9
   * - shift
     - SS
     - +373.6
     - +24.3
   * - shift
     - TT
     - +544.4
     - +12.1
   * - shift
     - FF
     - +637.0
     - +3.9
