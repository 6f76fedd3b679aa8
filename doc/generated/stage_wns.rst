.. Written by scripts/doc_tables.py from build/ (run r18, commit 918d8d4). Do not edit.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Endpoints
     - WNS - sign-off WNS (ps)
   * - synth
     - -1764.8
     - -932830.9
     - 14,155
     - -1800.5
   * - floorplan
     - -1615.5
     - -827056.7
     - 14,162
     - -1651.3
   * - place
     - 79.0
     - 0.0
     - 36,667
     - +43.2
   * - cts
     - 31.6
     - 0.0
     - 36,667
     - -4.2
   * - grt
     - 26.1
     - 0.0
     - 36,667
     - -9.7
   * - route
     - 32.0
     - 0.0
     - 36,667
     - -3.8
   * - sign-off
     - 35.8
     -
     -
     - 0.0

Endpoints that met their margin at global route and fail setup at sign-off: 0, since sign-off fails no setup endpoint.
