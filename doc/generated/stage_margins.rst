.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r40-build/ (run r40, commit 2493d36). Do not edit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Slack loss by sign-off (ps)
     - Margin proved
   * - synth
     - 60
     - -1727.8
     - too much
   * - floorplan
     - 50
     - -1596.5
     - too much
   * - place
     - 40
     - +37.4
     - enough
   * - cts
     - 25
     - +4.2
     - too much
   * - grt
     - 20
     - -4.4
     - too much
   * - route
     - 0
     - -0.5
     - enough
