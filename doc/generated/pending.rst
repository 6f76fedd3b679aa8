.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - ``rc_correlation``
     - global-route R and C against extraction miss 5% on 6 of 14 figures on the release 1.5 layout (run r40): M3 R +8.35%, M3 C +10.29%, M5 C -5.40%, M6 R +17.50%, M6 C +12.23%, M7 R +12.75%, where the release 1.4 layout (run r39) missed 8, the development layout of the tree-order chains on release 1.3's RTL (run r33) missed 6 and the release 1.3 layout (runs r24, r26 and r29) missed 5: M3 R +7.5%, M3 C +12.1%, M6 R +17.3%, M6 C +14.5%, M7 R +10.5%, and read M5 C at -4.94%, 0.06 points inside the limit; the chains in tree order take most of the scan wiring off the layout and move the layers' shares; the misses follow the layers' lengths, since the global route lays 13% more wire on M6 than the detailed route (74.4 against 65.6 mm), 5% more on M3 and 7% more on M7, while the resistance per um of each of these layers lies within 2% of extraction; M2 C, which read -10.1% in r23, reads -1.2% with its factor raised from 1.28 to 1.42, judged on r24 and not on the run it was fitted to; five of r40's misses read high and would need a factor below 1, which the set-up refuses (M3's factors are 1 and 1.04), and M5 C reads low, where r29 read M5 C at -4.94%; no factor was refitted on the run that it would be judged on; earlier attempts missed as well (the layer fit with correlation factors, r09 to r11; long nets held to M6 and M7, r11; per-region global-route capacities, r13; layer holds by net span, which the detailed router follows too, 7 and 8 misses in r27), cuts of M3's capacity by region, which overflowed at the pin channels' mouths, and layer holds kept to the global route alone, after which the router laid 2.6 mm more on M3 and 3.0 mm less on M5 than in r29 and M5 missed instead (r30, 5 misses); the best being 3 misses (r11, and r20 on the release 1.1 layout); the detailed router keeps each layer's length within 1.5% whatever the guides hold (r13), and the global route lifts nets of 5 to 40 um to M6 by its choice of layers, not for lack of room (r27); since release 1.3 the global routes are timed from the extraction rules, so this table no longer prices the route stage's timing; both sides of the table leave the vias out
   * - ``hold_cells_classes``
     - release 1.4's targets hold every hold-cell class but scan inputs to its release 1.3 baseline (run r32, runs/hold_cells_baseline.txt); in run r40 the final netlist of release 1.5 has 2,672 hold cells (target 3,000) and 32 on scan inputs (target 943), but 2,633 on data inputs against 1,933 and 7 on inputs of other logic against 4 (run r39: 2,431, 28, 2,402 and 1), all put in by the clock stage's one repair on its trial route, 1,913 of the data-input cells after input ports; on that route the eight entries of each FIFO that reads an input port are padded apart, about four cells to a port, where release 1.3's repair on the placement estimate put one cell before the fanout; a trial that put one cell after each such input before the repair (601 cells) took the clock stage to 1,828 hold cells on release 1.3's RTL, but the route stage's global route then ended one track over capacity on one gcell edge between the macro rows, so it was not kept (run r33)
   * - ``block_power_1_4``
     - release 1.4's plan held the block to release 1.3's 103.16 mW on the workload at TT; release 1.5 (run r40) draws 103.23 mW, with the clock network at 5.82 mW (5.9 mW allowed, 5.68 mW in release 1.3) and the register files at 71.13 mW, where release 1.4 (run r39) drew 103.17 mW; r40's layout is a new run from the RTL with 2,672 hold cells against r39's 2,431, and no run separates the shares of the layout and of the RTL mend, which adds four flops
   * - ``cell_area_1_4``
     - release 1.4's plan held the standard-cell area to 8,400 um2; release 1.5 (run r40) reads 8,416.1 um2 against release 1.4's 8,381.6 um2 (run r39), with 52,735 placed cells against 52,240; the hold cells of the clock stage's repair rose from 2,431 to 2,672 on the new layout, and the RTL mend adds four flops (11,293 against 11,289) and 59 synthesized cells
   * - ``views_sdc_hold``
     - the hand-off SDCs are held to the sign-off's WNS within 2 ps on every slack item (make check-views); in run r40 the functional SDC at SS reads a hold WNS of 21.24 ps against the sign-off's 23.47 ps, on the path from scan_en to the SE pin of u_back.g_lane[1].u_lane.b2_product_low[26]; the input budgets count from the register nearest the mean clock arrival, which the SDC's writing session takes as u_front.g_lane[2].u_lane.f1_depth[2] and the sign-off as u_tiles.u_xfer.data_addr[6], and every other of the 24 items lies within 2 ps (within 1.26 ps in run r29); the 5 ps limit on the views' port groups is met
   * - ``project_checks_1_4``
     - release 1.4's target is every project check in make signoff passing except check-rc, whose row stays listed; in run r40 (release 1.5) check-hold-cells fails on the data inputs and other logic (row hold_cells_classes), check-rc on 6 figures (row rc_correlation) and check-views on one slack item (row views_sdc_hold), and check-chains, which failed in r39, passes; every other check passes
