.. Written by scripts/doc_tables.py from build/ (run r18, commit 918d8d4). Do not edit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Slack loss by sign-off (ps)
     - Margin proved
   * - synth
     - 60
     - -1800.5
     - too much
   * - floorplan
     - 50
     - -1651.3
     - too much
   * - place
     - 40
     - +43.2
     - too little
   * - cts
     - 25
     - -4.2
     - too much
   * - grt
     - 20
     - -9.7
     - too much
   * - route
     - 0
     - -3.8
     - enough
