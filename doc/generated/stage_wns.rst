.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Endpoints
     - WNS - sign-off WNS (ps)
   * - synth
     - -1685.9
     - -858488.2
     - 14,237
     - -1721.8
   * - floorplan
     - -1550.8
     - -786595.4
     - 14,244
     - -1586.7
   * - place
     - 63.9
     - 0.0
     - 36,851
     - +28.0
   * - cts
     - 40.0
     - 0.0
     - 36,851
     - +4.1
   * - grt
     - 33.1
     - 0.0
     - 36,851
     - -2.8
   * - route
     - 34.8
     - 0.0
     - 36,851
     - -1.1
   * - sign-off
     - 35.9
     -
     -
     - 0.0

Endpoints that met their margin at global route and fail setup at sign-off: 0, since sign-off fails no setup endpoint.
