.. Written by scripts/doc_tables.py from build/ (run r24, commit e292409). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - ``rc_correlation``
     - global-route R and C against extraction miss 5% on 4 of 14 figures on the release 1.2 base layout (run r23): M2 C -10.1%, M6 R +20.5%, M6 C +20.5%, M7 R +15.7%; three attempts missed it (the layer fit with correlation factors, r09 to r11; long nets held to M6 and M7, r11; per-region global-route capacities, r13), the best being 3 misses (r11, and r20 on the release 1.1 layout); the detailed router keeps each layer's length within 1.5% whatever the guides hold (r13), and a factor below 1 would loosen the kit's values, which the set-up refuses
   * - ``gating_first_clock_reads``
     - the patched RTL reads in the first clock of slot_ready 91 times over the 12 bench runs, against the target of the 96 of release 1.1: the other 5 were idle reads of slot 0, whose select defaults to 0 while the quad at RD waits for its own pending tile, and the fix removes them by design; make check-gating holds the 91 reads that serve a quad equal to release 1.1's, run by run
   * - ``block_power_1_2``
     - the block draws 104.05 mW on the workload at TT in release 1.2, base and ECO alike (run r23), against the target of at most 103.9 mW: the base of run r21, with the tree builder's own leaf spans, drew 103.69 mW but failed the sign-off's port skew (52.7 ps), and leaves of at most 15 um, which pass it at 24.2 ps, add 0.65 mW of clock power (5.81 to 6.47 mW); the kept unit nets add 2,899 synthesized cells; spare flops with tied clocks, the one other saving tried, leave 60 unclocked registers, which check_setup and the sign-off's constrained check refuse; a leaf span between 15 and 23 um is untried
   * - ``views_model``
     - the hand-off views of release 1.2, written from the ECO's layout, miss the view check in one of 52 port groups (run r23): the timing model reads scan_in's setup 5.4 ps (SS) and 5.0 ps (TT) below flat timing, against 5 ps allowed, on the pessimistic side; every other group and every other item passes; the cause was not looked into in the run's time
