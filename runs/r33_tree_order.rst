=====================================================
r33: scan chains in tree order, development of 1.4
=====================================================

Run r33 is the development of release 1.4 on release 1.3's placement, with 8 threads for each
layout stage, ending in the build of commit 3e94b22 (with 33d32eb's checks) through the ECO
layout, the views and ``make checks``, and a sign-off of the base's slack and electrical checks
alone. The trials below ran the clock stage from the same placed database, in folders of their
own, with 3 to 8 threads.

Cause
=====

The chains of release 1.3 are stitched by location before the tree, and 4,717 of its 6,696 hold
cells pad scan inputs on links whose clock paths part above the clock gates (run r32). The clock
stage now stitches the chains again from the tree and repairs hold once, on the trial route
(*pileus-ROP flow bring-up*, Scan chains in tree order). Before the repair, 6 of the 11,251
links were under the 6 ps margin, all between leaves, the worst -1.8 ps.

The first build with the new stitch stopped at the clock stage's port-skew stop, at 25.0 ps at SS
on ``u_back.g_lane[1].u_lane.b2_depth[22]`` (24.8 ps in r29, on the same tree). The B2 trunk
behind ``u_back.u_gate_b2`` drove 22 leaves over 58.8 x 59.9 um from one BUFx24; on the trial
route its wire took 27 ps at SS and its slow edge made the BUFx8 leaves take about 55 ps. A
first split into halves driven at their centres by copies of the BUFx24 stopped at 40.8 ps with
the ICGx1 gate driving both, and with 14 trunks split at a span of 80 um the stage stopped at
64.7 ps. The kept fix splits the trunks over 100 um (the B2 trunk alone) into halves of half the
drive behind an ICGx5:

.. list-table::
   :header-rows: 1

   * - B2 trunk, clock stage's trial route
     - Port skew, SS / FF (ps)
     - Hold cells on the trial route
   * - as built
     - 25.0 / 24.0
     - (stopped)
   * - split, ICGx1
     - 36.8 / 12.9
     - (stopped)
   * - ICGx5, not split
     - 18.9 / 22.2
     - 3,206
   * - split, ICGx5, halves at their centres (kept)
     - 15.1 / 12.0
     - 2,406
   * - split, ICGx5, halves midway to the gate
     - 15.3 / 14.1
     - 2,595
   * - split, ICGx1, halves at the gate
     - 15.8 / 11.2
     - 2,618
   * - split, ICGx5, halves of a third of the drive
     - 16.0 / 11.1
     - 2,596

Hold cells
==========

::

    hold_cells_total 2449
    hold_cells_endpoint data_input 2409
    hold_cells_endpoint logic 6
    hold_cells_endpoint scan_input 34
    hold_cells_stage clock_trial 2406
    hold_cells_stage route 38
    hold_cells_stage route_setup 5

.. list-table::
   :header-rows: 1

   * - Hold cells
     - r32 (release 1.3)
     - r33
   * - total
     - 6,696
     - 2,449
   * - scan inputs
     - 4,717
     - 34
   * - data inputs behind input ports / registers / logic
     - 1,412 / 516 / 5
     - 1,694 / 715 / 0
   * - several classes; other logic
     - 42; 4
     - 0; 6

The data inputs rose. On the trial route the eight entries of each FIFO read one input port a
ps or two apart, and the repair pads them in groups, about four cells to a port (961 cells on
the response FIFO's entries against 579 in r32, where the repair on the placement estimate put
one cell before the fanout). Of the 290 register-launched cells on WR and ZT registers, 164 are
launched by B2 registers, which arrive 9.1 ps before the mean at SS on extraction where they
arrived 11.5 ps after it in r29, and 126 by M1 registers.

A trial put one hold cell after each input whose every load was under the margin before the
repair, the smallest that brings every load to it. Its 601 cells and the repair's 1,227 made
1,828 at the clock stage against 2,406, but the route stage's first global route then ended
with one gcell edge one track over capacity (15 of 14, horizontal, at 122.0, 68.4 um in a block
of control logic between the macro rows), its stop failed, and the trial was not kept. A
version that kept every load just under the margin gave 601 and 1,648 cells. The rise is listed
in ``signoff/pending`` (``hold_cells_classes``).

Other figures
=============

- Clock estimate against the route stage's extraction at SS: placement +1.6 ps mean, 18.4 ps
  spread (-9.6 to +8.8 ps), trial route 0.0 and 5.5 ps, global route +0.2 and 5.4 ps; ``make
  check-clock-estimate`` passes. Port skew 15.7 and 11.2 ps (SS, FF) on the route stage's
  extraction.
- The ECO stage found no violation in its 6 timing sessions (func SS setup +25.9 ps, FF hold
  +3.1 ps; shift FF hold +1.0 ps) and wrote the routed database through.
- ``signoff run --only slack,electrical`` on the base: both pass, setup +28.5 ps and hold
  +2.97 ps.
- ``make checks``: check-scan, check-chains and its mutants, check-xcheck, check-slvt,
  check-lanes2, check-gating, check-spares, check-clock-estimate and check-pin-tracks pass;
  check-hold-cells fails on the two classes above, check-rc misses 6 figures (M5 C at -5.89%
  joins release 1.3's five), and check-stage-wns and check-views found no sign-off report, since
  the full sign-off did not run here.
- The first flop of a chain lies 28.7 to 139.8 um from its ``scan_in`` pin and the last 7.7 to
  119.2 um from its ``scan_out`` pin (``make check-chains``, limit 150 um), against 55.0 to
  241.6 um and 45.1 to 177.2 um in r29.
