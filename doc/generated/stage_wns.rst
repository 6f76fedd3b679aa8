.. Written by scripts/doc_tables.py from build/ (run r29, commit 7704903). Do not edit.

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
     - -1715.9
   * - floorplan
     - -1552.9
     - -786116.6
     - 14,202
     - -1582.9
   * - place
     - 65.2
     - 0.0
     - 36,727
     - +35.2
   * - cts
     - 43.6
     - 0.0
     - 36,727
     - +13.6
   * - grt
     - 25.6
     - 0.0
     - 36,727
     - -4.3
   * - route
     - 27.7
     - 0.0
     - 36,727
     - -2.3
   * - sign-off
     - 30.0
     -
     -
     - 0.0

Endpoints that met their margin at global route and fail setup at sign-off: 0, since sign-off fails no setup endpoint.
