.. Written by scripts/doc_tables.py from build/ (run reference, commit d367892). Do not edit.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Endpoints
     - WNS - sign-off WNS (ps)
   * - synth
     - -1719.9
     - -887447.8
     - 14,155
     - -1758.0
   * - floorplan
     - -1577.7
     - -806903.7
     - 14,162
     - -1615.7
   * - place
     - 60.0
     - 0.0
     - 36,667
     - +21.9
   * - cts
     - 42.7
     - 0.0
     - 36,667
     - +4.7
   * - grt
     - 26.1
     - 0.0
     - 36,667
     - -12.0
   * - route
     - 38.1
     - 0.0
     - 36,667
     - +0.0
   * - sign-off
     - 38.1
     -
     -
     - 0.0

Endpoints that met their margin at global route and fail setup at sign-off: 0, since sign-off fails no setup endpoint.
