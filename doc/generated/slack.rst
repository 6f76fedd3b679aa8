.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r39-build/ (run r39, commit c8d463c). Do not edit.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +28.6
     - +14.5
   * - func
     - TT
     - +149.8
     - +11.0
   * - func
     - FF
     - +204.7
     - +3.9
   * - shift
     - SS
     - +768.4
     - +23.5
   * - shift
     - TT
     - +815.2
     - +12.5
   * - shift
     - FF
     - +840.4
     - +3.9
