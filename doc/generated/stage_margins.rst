.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r39-build/ (run r39, commit c8d463c). Do not edit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Slack loss by sign-off (ps)
     - Margin proved
   * - synth
     - 60
     - -1688.9
     - too much
   * - floorplan
     - 50
     - -1546.2
     - too much
   * - place
     - 40
     - +44.3
     - too little
   * - cts
     - 25
     - +11.7
     - too much
   * - grt
     - 20
     - -0.7
     - too much
   * - route
     - 0
     - -0.6
     - enough
