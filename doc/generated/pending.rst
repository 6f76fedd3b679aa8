.. Written by scripts/doc_tables.py from build/ (run reference, commit d367892). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - ``one_layer_rate``
     - 94.6% sustained with one layer per tile visit and OPEN one tile ahead, against 95% asked in the second review (S5); the load cannot be requested before its OPEN arrives
   * - ``rc_correlation``
     - global-route R and C against extraction miss 5% on M6 R (+18.1%), M6 C (+9.7%) and M7 R (+6.6%) on the r11 layout, all where the estimate reads high; the global router lifts wire to the low-resistance layers that the detailed router keeps on M4 and M5, and a factor below 1 would loosen the kit's values
   * - ``rop:goals:bench_one_layer_rate_pct``
     - 94.6% of peak sustained with one layer per tile visit (bench one_layer, run r11, words counted), against the specification's goal of 95% of the peak quad rate; the load of the next tile cannot be requested before its OPEN reaches RD
