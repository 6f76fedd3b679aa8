.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r40-build/ (run r40, commit 2493d36). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - ``rc_correlation``
     - global-route R and C against extraction miss 5% on 8 of 14 figures on the release 1.4 layout (run r39): M2 C +5.09%, M3 R +10.92%, M3 C +16.06%, M5 R -6.09%, M5 C -8.23%, M6 R +15.62%, M6 C +9.30%, M7 R +11.93%, where the development layout of the tree-order chains on release 1.3's RTL (run r33) missed 6 and the release 1.3 layout (runs r24, r26 and r29) missed 5: M3 R +7.5%, M3 C +12.1%, M6 R +17.3%, M6 C +14.5%, M7 R +10.5%, and read M5 C at -4.94%, 0.06 points inside the limit; the chains in tree order take most of the scan wiring off the layout and move the layers' shares; the misses follow the layers' lengths, since the global route lays 13% more wire on M6 than the detailed route (74.4 against 65.6 mm), 5% more on M3 and 7% more on M7, while the resistance per um of each of these layers lies within 2% of extraction; M2 C, which read -10.1% in r23, reads -1.2% with its factor raised from 1.28 to 1.42, judged on r24 and not on the run it was fitted to; six of r39's misses read high and would need a factor below 1, which the set-up refuses (M3's factors are 1 and 1.04), and M5's two read low, where r29 read M5 C at -4.94%; no factor was refitted on the run that it would be judged on; earlier attempts missed as well (the layer fit with correlation factors, r09 to r11; long nets held to M6 and M7, r11; per-region global-route capacities, r13; layer holds by net span, which the detailed router follows too, 7 and 8 misses in r27), cuts of M3's capacity by region, which overflowed at the pin channels' mouths, and layer holds kept to the global route alone, after which the router laid 2.6 mm more on M3 and 3.0 mm less on M5 than in r29 and M5 missed instead (r30, 5 misses); the best being 3 misses (r11, and r20 on the release 1.1 layout); the detailed router keeps each layer's length within 1.5% whatever the guides hold (r13), and the global route lifts nets of 5 to 40 um to M6 by its choice of layers, not for lack of room (r27); since release 1.3 the global routes are timed from the extraction rules, so this table no longer prices the route stage's timing; both sides of the table leave the vias out
   * - ``hold_cells_classes``
     - release 1.4 holds every hold-cell class but scan inputs to its release 1.3 baseline (run r32, runs/hold_cells_baseline.txt); in run r39 the final netlist has 2,431 hold cells (target 3,000) and 28 on scan inputs (target 943), 1 on inputs of other logic against 4, but 2,402 on data inputs against 1,933, all put in by the clock stage's one repair on its trial route; on that route the eight entries of each FIFO that reads an input port are padded apart, about four cells to a port, where release 1.3's repair on the placement estimate put one cell before the fanout; a trial that put one cell after each such input before the repair (601 cells) took the clock stage to 1,828 hold cells on release 1.3's RTL, but the route stage's global route then ended one track over capacity on one gcell edge between the macro rows, so it was not kept (run r33)
   * - ``scan_port_reach``
     - release 1.4 holds the first and last flop of each chain within 150 um of its scan port (make check-chains); in run r39 the first flop of chain 0 lies 182.4 um from scan_in[0] and every other end lies within 122.8 um; each chain takes a stretch of the clock tree's depth-first order and the leaf of that stretch nearest its scan_in goes first, but chain 0's stretch holds leaves of the response FIFO, from its first flop (u_tiles.u_rsp_fifo.g_entry[2].value[124]) to its last, while the scan ports sit together in the north-west; release 1.3's chains by location reached 241.6 um
   * - ``block_power_1_4``
     - release 1.4's plan held the block to release 1.3's 103.16 mW on the workload at TT; run r39 draws 103.17 mW, with the clock network at 5.89 mW (5.9 mW allowed, 5.68 mW in release 1.3) and the register files at 71.14 mW; the split B2 trunk behind its ICGx5 and the RTL mends both changed the layout, and no run separates their shares
   * - ``project_checks_1_4``
     - release 1.4's target is every project check in make signoff passing except check-rc, whose row stays listed; in run r39 check-chains fails on chain 0's port reach (row scan_port_reach), check-hold-cells on the data inputs (row hold_cells_classes) and check-rc on 8 figures (row rc_correlation); every other check passes
