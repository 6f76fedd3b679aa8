.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Check
     - Note
   * - slack
     - paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
   * - corners
     - one set of RC rules serves the slow and the fast corner
   * - electrical
     - neither Liberty nor the SDC limits fanout
   * - constrained
     - timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   * - equiv
     - compared only with scan_en = 0, scan_mode = 0
   * - equiv
     - outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   * - rtl
     - compared only with scan_en = 0, scan_mode = 0
   * - rtl
     - outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   * - rtl
     - not a full proof: 823 of 36571 compare points rest on 20000 random cycles (u_back.g_lane[0].u_lane.b2_product_high[16], u_back.g_lane[0].u_lane.b2_product_high[17], u_back.g_lane[0].u_lane.b2_product_high[18] and 820 more)
   * - drc
     - black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
   * - drc
     - the deck ran on 50 of the die's 247 windows; --seed draws others
   * - drc
     - 54400 markers lie in 15 rules that stock blocks break too, and are not judged
   * - lvs
     - black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
   * - lvs
     - asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   * - routing
     - nets with a non-default rule were held to the LEF's spacing, not to that rule's
   * - power
     - activity comes from a run without cell delays, so glitch power is left out
   * - power
     - activity is counted from 45 to 2742 ns of the run's 3261.04
   * - power
     - the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   * - ir
     - static, with ideal supplies: VDD at the 54 points of power.sources; VSS at the 54 points of power.sources
