.. Written by scripts/doc_tables.py from /work/r20/build/ (run r20, commit 6e4574e). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - ``rc_correlation``
     - global-route R and C against extraction miss 5% on 7 of 14 figures on the r16 layout, a placement the correlation factors were not fitted on: M2 C -7.2%, M3 R +6.4%, M3 C +8.5%, M6 R +16.6%, M6 C +12.8%, M7 R +6.9%, M7 C -6.6% (best on a fitted placement: 3 misses, r11); the global router lifts wire to M6 and M7 that the detailed router keeps on M2, M4 and M5, per-region capacities that matched the routed share overflowed (r13), and a factor below 1 would loosen the kit's values
