.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r39-build/ (run r39, commit c8d463c). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - ``rc_correlation``
     - global-route R and C against extraction miss 5% on 6 of 14 figures on the release 1.4 base layout (run r33): M3 R +7.69%, M3 C +11.76%, M5 C -5.89%, M6 R +16.64%, M6 C +11.43%, M7 R +16.42%, where the release 1.3 layout (runs r24, r26 and r29) missed 5: M3 R +7.5%, M3 C +12.1%, M6 R +17.3%, M6 C +14.5%, M7 R +10.5%, and read M5 C at -4.94%, 0.06 points inside the limit; the chains in tree order take most of the scan wiring off the layout and move the layers' shares; the misses follow the layers' lengths, since the global route lays 13% more wire on M6 than the detailed route (74.4 against 65.6 mm), 5% more on M3 and 7% more on M7, while the resistance per um of each of these layers lies within 2% of extraction; M2 C, which read -10.1% in r23, reads -1.2% with its factor raised from 1.28 to 1.42, judged on r24 and not on the run it was fitted to; every figure that misses reads high and would need a factor below 1, which the set-up refuses (M3's factors are 1 and 1.04); earlier attempts missed as well (the layer fit with correlation factors, r09 to r11; long nets held to M6 and M7, r11; per-region global-route capacities, r13; layer holds by net span, which the detailed router follows too, 7 and 8 misses in r27), cuts of M3's capacity by region, which overflowed at the pin channels' mouths, and layer holds kept to the global route alone, after which the router laid 2.6 mm more on M3 and 3.0 mm less on M5 than in r29 and M5 missed instead (r30, 5 misses); the best being 3 misses (r11, and r20 on the release 1.1 layout); the detailed router keeps each layer's length within 1.5% whatever the guides hold (r13), and the global route lifts nets of 5 to 40 um to M6 by its choice of layers, not for lack of room (r27); since release 1.3 the global routes are timed from the extraction rules, so this table no longer prices the route stage's timing; both sides of the table leave the vias out
   * - ``project_checks_1_3``
     - release 1.3's target is every project check in make signoff passing except check-rc, with at most 3 misses; in release run r29, as in r26, check-rc misses 5 figures (row rc_correlation) and every other check passes, check-views among them since the hand-off SDC is written for each corner and the final parasitics carry the vias' resistance (in r24 it missed 2 of its SDC slack items by 0.3 ps)
   * - ``hold_cells_classes``
     - release 1.4 holds every hold-cell class but scan inputs to its release 1.3 baseline (run r32, runs/hold_cells_baseline.txt); in run r33 the base's final netlist has 2,449 hold cells (target 3,000) and 34 on scan inputs (target 943), but 2,409 on data inputs against 1,933 and 6 on inputs of other logic against 4; with one repair, on the trial route, the eight entries of each FIFO that reads an input port are padded apart, about four cells to a port (961 cells on the response FIFO's entries against 579), and the B2 registers, now 9 ps before the mean where they were 12 ps after it, launch 20 ps earlier into the WR registers (160 cells against 27); a trial that put one cell after each such input before the repair (601 cells) took the clock stage to 1,828 hold cells, but the route stage's global route then ended one track over capacity on one gcell edge in the logic between the macro rows, so it was not kept
   * - ``project_checks_1_4``
     - release 1.4's target is every project check in make signoff passing except check-rc, whose row stays listed; in run r33 check-hold-cells fails on the two classes of row hold_cells_classes, and check-rc misses 6 figures (row rc_correlation)
