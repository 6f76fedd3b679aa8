.. Written by scripts/doc_tables.py from build/ (run r17, commit b3c9ea7). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - ``rc_correlation``
     - global-route R and C against extraction miss 5% on 7 of 14 figures on the r16 layout, a placement the correlation factors were not fitted on: M2 C -7.2%, M3 R +6.4%, M3 C +8.5%, M6 R +16.6%, M6 C +12.8%, M7 R +6.9%, M7 C -6.6% (best on a fitted placement: 3 misses, r11); the global router lifts wire to M6 and M7 that the detailed router keeps on M2, M4 and M5, per-region capacities that matched the routed share overflowed (r13), and a factor below 1 would loosen the kit's values
   * - ``views_model``
     - the SS timing model differs from the flat block by more than 5 ps in three port groups (run r16): quad_ready hold 6.2 ps optimistic (124.1 against 118.0 ps), and rst_n and ring_rst_n setup 8.5 ps against the flat bound, which ignores clock latency; TT and FF are within 5 ps
   * - ``views_shift_sdc``
     - the shift-mode SDC counts its port budgets from registers behind clock gates that scan_en holds open, which OpenSTA reaches with the falling clock edge only; read in OpenSTA it leaves the outputs unconstrained and its setup WNS misses the sign-off's by 1.42 to 1.72 ns (run r16); the layout tool's timer does time them (setup WNS within 1.7 ps of the sign-off on the r14 views) but reads every output path 20 to 30 ps off, so the check stays on OpenSTA
