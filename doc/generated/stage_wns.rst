.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r39-build/ (run r39, commit c8d463c). Do not edit.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Endpoints
     - WNS - sign-off WNS (ps)
   * - synth
     - -1660.3
     - -605452.3
     - 14,227
     - -1688.9
   * - floorplan
     - -1517.6
     - -538721.2
     - 14,232
     - -1546.2
   * - place
     - 72.9
     - 0.0
     - 36,819
     - +44.3
   * - cts
     - 40.3
     - 0.0
     - 36,819
     - +11.7
   * - grt
     - 27.9
     - 0.0
     - 36,819
     - -0.7
   * - route
     - 28.0
     - 0.0
     - 36,819
     - -0.6
   * - sign-off
     - 28.6
     -
     -
     - 0.0

Endpoints that met their margin at global route and fail setup at sign-off: 0, since sign-off fails no setup endpoint.
