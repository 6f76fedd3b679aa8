.. Written by scripts/doc_tables.py from /work/r20/build/ (run r20, commit 6e4574e). Do not edit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Slack loss by sign-off (ps)
     - Margin proved
   * - synth
     - 60
     - -1771.9
     - too much
   * - floorplan
     - 50
     - -1620.1
     - too much
   * - place
     - 40
     - +57.3
     - too little
   * - cts
     - 25
     - +8.8
     - too much
   * - grt
     - 20
     - -5.4
     - too much
   * - route
     - 0
     - -1.0
     - enough
