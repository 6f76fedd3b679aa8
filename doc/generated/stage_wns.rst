.. Written by scripts/doc_tables.py from build/ (run r23, commit 8942081). Do not edit.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Endpoints
     - WNS - sign-off WNS (ps)
   * - synth
     - -1686.0
     - -857947.5
     - 14,196
     - -1714.5
   * - floorplan
     - -1552.9
     - -786116.6
     - 14,202
     - -1581.5
   * - place
     - 65.2
     - 0.0
     - 36,727
     - +36.6
   * - cts
     - 41.9
     - 0.0
     - 36,727
     - +13.3
   * - grt
     - 27.0
     - 0.0
     - 36,727
     - -1.6
   * - route
     - 24.8
     - 0.0
     - 36,727
     - -3.8
   * - sign-off
     - 28.6
     -
     -
     - 0.0

Endpoints that met their margin at global route and fail setup at sign-off: 0, since sign-off fails no setup endpoint.
