.. Written by scripts/doc_tables.py from build/ (run r29, commit 7704903). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - ``rc_correlation``
     - global-route R and C against extraction miss 5% on 5 of 14 figures on the release 1.3 base layout (runs r24 and r26, the same layout): M3 R +7.5%, M3 C +12.1%, M6 R +17.3%, M6 C +14.5%, M7 R +10.5%; the misses follow the layers' lengths, since the global route lays 13% more wire on M6 than the detailed route (74.4 against 65.6 mm), 5% more on M3 and 7% more on M7, while the resistance per um of each of these layers lies within 2% of extraction; M2 C, which read -10.1% in r23, reads -1.2% with its factor raised from 1.28 to 1.42, judged on r24 and not on the run it was fitted to; every figure that misses reads high and would need a factor below 1, which the set-up refuses (M3's factors are 1 and 1.04); earlier attempts missed as well (the layer fit with correlation factors, r09 to r11; long nets held to M6 and M7, r11; per-region global-route capacities, r13; layer holds by net span, which the detailed router follows too, 7 and 8 misses in r27), the best being 3 misses (r11, and r20 on the release 1.1 layout); the detailed router keeps each layer's length within 1.5% whatever the guides hold (r13), and the global route lifts nets of 5 to 40 um to M6 by its choice of layers, not for lack of room (r27); since release 1.3 the global routes are timed from the extraction rules, so this table no longer prices the route stage's timing; both sides of the table leave the vias out
   * - ``project_checks_1_3``
     - release 1.3's target is every project check in make signoff passing except check-rc, with at most 3 misses; in release run r26 check-rc misses 5 figures (row rc_correlation) and every other check passes, check-views among them since the hand-off SDC is written for each corner and the final extractions carry the vias' resistance (in r24 it missed 2 of its SDC slack items by 0.3 ps)
