.. Written by scripts/doc_tables.py from /work/run/build/ (run r16, commit 04f10d9). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - ``rc_correlation``
     - global-route R and C against extraction miss 5% on M6 R (+18.1%), M6 C (+9.7%) and M7 R (+6.6%) on the r11 layout, all where the estimate reads high; the global router lifts wire to the low-resistance layers that the detailed router keeps on M4 and M5, and a factor below 1 would loosen the kit's values
   * - ``views_model_hold``
     - the SS timing model reads the hold of l2_rsp_valid 5.6 ps under the flat block (73.8 against 79.4 ps, run r14), over the view check's 5 ps; it errs on the safe side, and TT and FF are within 3.5 ps
   * - ``views_shift_sdc``
     - the shift-mode SDC counts its port budgets from registers behind clock gates that scan_en holds open, which OpenSTA reaches with the falling clock edge only; read in OpenSTA it leaves the outputs unconstrained and misses the sign-off's setup WNS by up to 1.76 ns (run r14)
