.. Written by scripts/doc_tables.py from build/ (run r23, commit 8942081). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - ``rc_correlation``
     - global-route R and C against extraction miss 5% on 3 of 14 figures on the release 1.1 layout (run r20): M6 R +19.0%, M6 C +17.3%, M7 R +12.2%; three attempts missed it (the layer fit with correlation factors, r09 to r11; long nets held to M6 and M7, r11; per-region global-route capacities, r13), the best being 3 misses (r11); the detailed router keeps each layer's length within 1.5% whatever the guides hold (r13), and a factor below 1 would loosen the kit's values, which the set-up refuses
   * - ``gating_first_clock_reads``
     - the patched RTL reads in the first clock of slot_ready 91 times over the 12 bench runs, against the target of the 96 of release 1.1: the other 5 were idle reads of slot 0, whose select defaults to 0 while the quad at RD waits for its own pending tile, and the fix removes them by design; make check-gating holds the 91 reads that serve a quad equal to release 1.1's, run by run
