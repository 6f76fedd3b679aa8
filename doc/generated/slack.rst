.. Written by scripts/doc_tables.py from build/ (run r23, commit 8942081). Do not edit.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +28.6
     - +17.7
   * - func
     - TT
     - +156.2
     - +10.4
   * - func
     - FF
     - +213.8
     - +4.4
   * - shift
     - SS
     - +3059.7
     - +17.7
   * - shift
     - TT
     - +3324.6
     - +10.4
   * - shift
     - FF
     - +3472.2
     - +4.4
