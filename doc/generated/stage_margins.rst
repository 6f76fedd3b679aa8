.. Written by scripts/doc_tables.py from build/ (run r29, commit 7704903). Do not edit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Slack loss by sign-off (ps)
     - Margin proved
   * - synth
     - 60
     - -1715.9
     - too much
   * - floorplan
     - 50
     - -1582.9
     - too much
   * - place
     - 40
     - +35.2
     - enough
   * - cts
     - 25
     - +13.6
     - enough
   * - grt
     - 20
     - -4.3
     - too much
   * - route
     - 0
     - -2.3
     - enough
