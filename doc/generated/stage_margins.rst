.. Written by scripts/doc_tables.py from build/ (run reference, commit d367892). Do not edit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Slack loss by sign-off (ps)
     - Margin proved
   * - synth
     - 60
     - -1758.0
     - too much
   * - floorplan
     - 50
     - -1615.7
     - too much
   * - place
     - 40
     - +21.9
     - enough
   * - cts
     - 25
     - +4.7
     - too much
   * - grt
     - 20
     - -12.0
     - too much
   * - route
     - 0
     - +0.0
     - enough
