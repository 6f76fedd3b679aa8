==========================================================================
r30: global-route layer trials, and the finishing stage's timing report
==========================================================================

Run r30 holds trials made on release 1.3's flow (commit d71aaa1, whose flow is that of 7704903,
the release run r29). They look once more at the R/C table's misses (``rc_correlation`` in
``signoff/pending``: M3 R and C, M6 R and C, M7 R) with two cures that r27 left untried:
capacity cuts of M3 in regions, and layer holds kept to the global route alone. Neither is kept.
The run also found that the finishing stage's timing report was timed without wires, which
commit 4762a67 mends.

Every trial starts from r29's clock-tree database (``cts.odb``), so placement and tree are the
release's. The global-route trials ran the route stage's settings up to its first global route
on three threads; the routed trial ran the route stage, the timing ECO and the finishing stage
on eight, as the flow does. The trial scripts were not committed.

What the table allows
=====================

With r29's routed layout and the correlation factors of the set-up, each layer's estimate is its
global-route length times a unit value that does not move, so each figure is within 5% only for
a band of global-route lengths (repaired global route of r29, in mm):

.. list-table::
   :header-rows: 1

   * - Layer
     - Global route
     - Routed
     - R within 5%
     - C within 5%
     - r29's figures
   * - M2
     - 42.1
     - 59.2
     - 40.1 to 44.3
     - 40.4 to 44.7
     - R -0.26%, C -1.20%
   * - M3
     - 100.5
     - 95.4
     - 88.8 to 98.2
     - 85.2 to 94.2
     - R +7.50%, C +12.10%
   * - M4
     - 102.1
     - 96.3
     - 92.6 to 102.3
     - 95.9 to 105.9
     - R +4.72%, C +1.15%
   * - M5
     - 65.3
     - 73.3
     - 62.9 to 69.5
     - 65.2 to 72.1
     - R -1.41%, C -4.94%
   * - M6
     - 74.4
     - 65.6
     - 60.3 to 66.6
     - 61.8 to 68.3
     - R +17.29%, C +14.46%
   * - M7
     - 42.3
     - 39.7
     - 36.3 to 40.2
     - 41.3 to 45.7
     - R +10.51%, C -2.80%

M7's two bands do not meet, so one M7 figure misses at any length. The horizontal layers hold
218.6 mm of global route between them, and their bands allow at most 44.3 + 102.3 + 66.6 =
213.2 mm, so one of them misses too; M2's factors carry the pin access that the global route
does not draw. M3 needs 2.3 mm less global route for its R and 6.3 mm less for its C (2.5 mm
with its C factor at 1, the floor). M4 R (+4.72%) and M5 C (-4.94%) pass by less than 0.3
points: 0.3 mm more global route on M4, or 0.05 mm less on M5, would add a miss.

Capacity of M3 in regions
=========================

The global route's layers were set against the routed wires region by region, as r13 did
(guide boxes longer than one gcell count from the centre of their first gcell to that of their
last; routed wires from the final DEF). West is the logic west of the register-file rows, the
band lies between the rows, and the rows include their pin channels. Lengths in mm, global
route / routed:

.. list-table::
   :header-rows: 1

   * - Region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - West
     - 13.2 / 24.4
     - 33.8 / 37.3
     - 35.9 / 32.3
     - 14.3 / 9.5
     - 17.0 / 10.5
     - 6.0 / 6.7
   * - Band
     - 25.9 / 31.2
     - 51.0 / 46.4
     - 56.9 / 57.7
     - 35.2 / 40.8
     - 34.9 / 30.4
     - 22.8 / 22.2
   * - Rows
     - 2.4 / 3.3
     - 15.4 / 11.6
     - 9.1 / 6.1
     - 16.0 / 22.7
     - 22.8 / 24.8
     - 13.6 / 10.8

In the band and the rows the router lays 12.3 mm more vertical wire on M5 than the global route,
and 8.4 mm less on M3 and 3.4 mm less on M7; in the west it is the other way round. The band's
M3 was therefore cut with a region adjustment. First global routes (mm):

.. list-table::
   :header-rows: 1

   * - M3 cut in the band
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Edges over
   * - none
     - 41.5
     - 100.2
     - 101.7
     - 65.4
     - 74.4
     - 42.3
     - 0
   * - 0.3, up to the macro edges
     - 42.0
     - 95.4
     - 102.0
     - 68.0
     - 74.7
     - 44.6
     - 20
   * - 0.25, 2 um from them
     - 41.9
     - 95.6
     - 102.0
     - 67.8
     - 74.8
     - 44.5
     - 7
   * - 0.125, on gcell lines, 6 um from them
     - 41.9
     - 95.5
     - 102.3
     - 67.8
     - 74.8
     - 44.6
     - 30
   * - 0.01, the same region
     - 41.9
     - 96.1
     - 102.3
     - 67.5
     - 74.7
     - 44.4
     - 24
   * - 0, the same region
     - 41.9
     - 95.9
     - 102.3
     - 67.6
     - 74.7
     - 44.5
     - 23

A cut of 0 moves as much wire as one of 0.3: the region adjustment rounds each gcell edge's
tracks down again (M3 kept 651,488 of 658,027 tracks with no cut), and the band's M3 edges at
its rows' mouths carry all of their tracks. Every region left gcell edges over capacity along
its own north and south border, where the pin channels' vertical wire enters the band, and each
raised M4 by 0.3 to 0.6 mm, over its band. Cutting the band's M7 as well took the wire back off
M7 but left 50 and 115 edges over capacity. The same region on M6 at 0.01 moved no layer by more
than 0.4 mm. Layer adjustments over the whole die (M3 at 0.21 or 0.25, M2 at 0.40, M2 at 0.40
with M3 at 0.22) moved no layer by more than 0.9 mm, as r27 found for others.

Layer holds for the global route alone
======================================

r27 held nets by the span of their pins in both routers, and the router followed. Here the holds
were set before the first global route and dropped again before the detailed route, so that the
router sees only the guides. First global routes of the holds to M4-M7, by pin span (mm):

.. list-table::
   :header-rows: 1

   * - Span held
     - Nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - none
     - 0
     - 41.5
     - 100.2
     - 101.7
     - 65.4
     - 74.4
     - 42.3
   * - 100 um and over
     - 110
     - 41.4
     - 100.5
     - 101.8
     - 65.3
     - 74.3
     - 42.1
   * - 80 um and over
     - 409
     - 41.7
     - 100.7
     - 102.3
     - 65.2
     - 73.6
     - 41.9
   * - 60 um and over
     - 1,057
     - 42.0
     - 99.1
     - 102.1
     - 66.3
     - 73.6
     - 42.3
   * - 40 to 60 um
     - 1,263
     - 41.8
     - 99.6
     - 101.9
     - 65.6
     - 74.2
     - 42.5
   * - 40 um and over
     - 2,320
     - 42.1
     - 89.5
     - 102.2
     - 71.7
     - 73.9
     - 46.7
   * - 35 to 60 um
     - 1,690
     - 41.9
     - 99.2
     - 101.7
     - 65.8
     - 74.3
     - 42.7
   * - 30 to 55 um
     - 2,070
     - 41.9
     - 97.4
     - 101.4
     - 66.8
     - 74.6
     - 43.6
   * - 30 to 60 um (trial h8)
     - 2,388
     - 42.1
     - 96.6
     - 101.5
     - 67.5
     - 74.4
     - 43.7
   * - 30 to 70 um
     - 2,778
     - 42.2
     - 93.3
     - 101.5
     - 69.4
     - 74.5
     - 45.1
   * - 25 to 60 um
     - 3,221
     - 42.2
     - 92.9
     - 101.6
     - 69.8
     - 74.6
     - 45.1

None overflowed. The response is not additive: nets of 40 to 60 um and nets of 60 um and over,
held apart, take 0.6 and 1.1 mm off M3; held together, 10.7 mm. Holding 80 um and over to M5-M7
lowered M4 by 1.0 mm but raised M3. The holds were chosen from this list, on this one layout,
so none is a setting with a reason of its own.

Trial h8 fell in every band that M3 needs with its C factor at 1, and was routed. The global route
was the same to the micron on eight threads as on three. Detailed routing took 109 s and left no
violation; the route stage added 14 hold cells (13 in r29, in two rounds), and its route table read +33.0 ps
at SS (r29 +27.7 ps). ``make check-rc``:

.. list-table::
   :header-rows: 1

   * - Routed length (mm)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Misses of 14
   * - r29
     - 59.2
     - 95.4
     - 96.3
     - 73.3
     - 65.6
     - 39.7
     - 5 (M3 R and C, M6 R and C, M7 R)
   * - h8
     - 60.3
     - 98.0
     - 96.6
     - 70.3
     - 64.3
     - 40.2
     - 5 (M5 R +6.10%, M5 C +6.24%, M6 R +19.53%, M6 C +18.88%, M7 R +12.89%)

M3 passed (R +0.84%, C +2.70%, with its C factor at 1.04), but the router moved the other way: it
laid 2.6 mm more on M3 and 3.0 mm less on M5 than in r29, where the guides held 3.9 mm less on
M3 and 2.3 mm more on M5, so M5 missed in R and C. The router does not keep its layers whatever the guides hold,
as r13 had it on smaller changes; it answers a large change of the guides in ways that this run
does not explain.

The finishing stage's timing report
===================================

The routed trial's finishing log read hold at -42.71 ps and setup at +66.41 ps, and r29's the
same (-42.71 and +66.82 ps), where the sign-off gives +3.8 and +30.0 ps. The finishing stage
extracted without ``-for_timing``, and the layout tool hands such an extraction to the timer only
through a SPEF file (its message LPN-0014 says so): the report was timed with no wires, in every
release so far. No check, table or document took a figure from it. On r29's final database, in
one session of both corners:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - none, as the report was timed
     - +66.8
     - -42.7
     - +250.4
     - -26.6
   * - extraction without the vias, ``-for_timing``
     - +27.7
     - +19.6
     - +222.0
     - +5.4

The second row equals the ECO stage's sessions of one corner each (func SS +27.7 and +19.6 ps,
FF hold +5.4 ps), so this session's corners do not mix. Commit 4762a67 extracts with the vias and
``-for_timing`` before the report, and then asks the timer for the wire capacitance of every
hundredth routed signal net (598 nets) and stops the stage if one reads none. On r29's ECO-stage
database the stage wrote the same DEF byte for byte and reported setup +19.87 ps and hold
+3.70 ps, the worse of the two corners each, on the layout tool's extraction with the vias; a
copy of the stage without ``-for_timing`` stopped with "the timer sees no wire capacitance on 598
of 598 sampled nets".

What stays open
===============

- ``rc_correlation`` stays open with r29's 5 misses. Neither capacity nor holds gave a global
  route that the router then matched; each gain on one layer moved a miss to another, and the
  holds that came nearest were picked from a list on one layout.
- M4 R and M5 C pass by less than 0.3 points in r29, so a small change of the layout can add
  misses.
