.. Written by scripts/doc_tables.py from /work/r20/build/ (run r20, commit 6e4574e). Do not edit.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Endpoints
     - WNS - sign-off WNS (ps)
   * - synth
     - -1736.9
     - -900984.9
     - 14,187
     - -1771.9
   * - floorplan
     - -1585.1
     - -810997.9
     - 14,193
     - -1620.1
   * - place
     - 92.2
     - 0.0
     - 36,698
     - +57.3
   * - cts
     - 43.8
     - 0.0
     - 36,698
     - +8.8
   * - grt
     - 29.6
     - 0.0
     - 36,698
     - -5.4
   * - route
     - 34.0
     - 0.0
     - 36,698
     - -1.0
   * - sign-off
     - 35.0
     -
     -
     - 0.0

Endpoints that met their margin at global route and fail setup at sign-off: 0, since sign-off fails no setup endpoint.
