.. Written by scripts/doc_tables.py from build/ (run r23, commit 8942081). Do not edit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Slack loss by sign-off (ps)
     - Margin proved
   * - synth
     - 60
     - -1714.5
     - too much
   * - floorplan
     - 50
     - -1581.5
     - too much
   * - place
     - 40
     - +36.6
     - enough
   * - cts
     - 25
     - +13.3
     - enough
   * - grt
     - 20
     - -1.6
     - too much
   * - route
     - 0
     - -3.8
     - enough
