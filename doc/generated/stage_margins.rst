.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Slack loss by sign-off (ps)
     - Margin proved
   * - synth
     - 60
     - -1721.8
     - too much
   * - floorplan
     - 50
     - -1586.7
     - too much
   * - place
     - 40
     - +28.0
     - enough
   * - cts
     - 25
     - +4.1
     - too much
   * - grt
     - 20
     - -2.8
     - too much
   * - route
     - 0
     - -1.1
     - enough
