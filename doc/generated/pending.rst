.. Written by scripts/doc_tables.py from build/ (run r26, commit 31ffafc). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - ``rc_correlation``
     - global-route R and C against extraction miss 5% on 5 of 14 figures on the release 1.3 base layout (run r24): M3 R +7.5%, M3 C +12.1%, M6 R +17.3%, M6 C +14.5%, M7 R +10.5%; M2 C, which read -10.1% in r23, reads -1.2% with its factor raised from 1.28 to 1.42, judged on r24 and not on the run it was fitted to; every figure that misses reads high and would need a factor below 1, which the set-up refuses (M3's factors are 1 and 1.04); earlier attempts missed as well (the layer fit with correlation factors, r09 to r11; long nets held to M6 and M7, r11; per-region global-route capacities, r13), the best being 3 misses (r11, and r20 on the release 1.1 layout); the detailed router keeps each layer's length within 1.5% whatever the guides hold (r13); since release 1.3 the global routes are timed from the extraction rules, so this table no longer prices the route stage's timing
   * - ``project_checks_1_3``
     - release 1.3's target is every project check in make signoff passing except check-rc, with at most 3 misses; in run r24 check-rc misses 5 figures (row rc_correlation) and check-views misses 2 of its SDC slack items by 0.3 ps (row views_sdc); every other check passes
   * - ``views_sdc``
     - the hand-off SDCs of release 1.3 miss the view check's 2 ps on 2 of its 24 SDC slack items (run r24): the functional SDC gives an output setup WNS of 156.44 ps at SS against the sign-off's 154.12 ps (to l2_req_valid), and the shift SDC a setup WNS of 3010.65 ps at SS against 3012.97 ps (from rst_n); both paths are port budgets, whose reference pin of clk the hand-off SDC names once for every corner (u_tiles.u_rsp_fifo.g_entry[6].value[86]), where the sign-off's session at SS takes u_tiles.u_xfer.data_addr[1]; a timing session with the block's own constraints and the sign-off's SS parasitics takes a third pin (u_back.g_lane[2].u_lane.wr_color[14]) and reads 155.89 ps, 1.8 ps off the sign-off, so most of the gap lies between the timing sessions and not in the written SDC; every model port group, the clock latencies and the other 22 SDC slack items pass; no fix was tried in the release's time
