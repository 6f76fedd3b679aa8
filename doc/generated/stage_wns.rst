.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r40-build/ (run r40, commit 2493d36). Do not edit.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Endpoints
     - WNS - sign-off WNS (ps)
   * - synth
     - -1692.2
     - -859512.3
     - 14,231
     - -1727.8
   * - floorplan
     - -1560.8
     - -781578.2
     - 14,235
     - -1596.5
   * - place
     - 73.1
     - 0.0
     - 36,830
     - +37.4
   * - cts
     - 39.9
     - 0.0
     - 36,830
     - +4.2
   * - grt
     - 31.3
     - 0.0
     - 36,830
     - -4.4
   * - route
     - 35.2
     - 0.0
     - 36,830
     - -0.5
   * - sign-off
     - 35.7
     -
     -
     - 0.0

Endpoints that met their margin at global route and fail setup at sign-off: 0, since sign-off fails no setup endpoint.
