==============================================================
r27: layer choice by net length, global route against router
==============================================================

Run r27 holds trials made after release run r26 on its flow (commit 31ffafc, records fe0f29f).
They look again at the R/C table's misses (``rc_correlation`` in ``signoff/pending``: M3 R and C,
M6 R and C, M7 R in r26) and try one new cure. The cure is not kept: the flow, the settings and
the correlation factors stay as in r26, and release 1.3 stays as recorded from r26.

Every trial starts from the clock-tree database of a build of commit 31ffafc, which is r26's
byte for byte (the clock stage ran again on seven threads and wrote the same database). The
trial scripts were not committed.

Cause by net length
===================

The route stage's guides (``route.guide``, each guide box longer than one gcell holding a wire
from the centre of its first gcell to the centre of its last, within 0.6 mm of the global
router's own layer totals) were set against the routed wires of the same layout
(``rc_extracted_lengths.txt`` of the finishing stage), net by net, and summed by each net's
routed length. Lengths in mm, global route / routed:

.. list-table::
   :header-rows: 1

   * - Routed length of the net
     - Nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - under 5 um
     - 46,517
     - 15.0 / 26.7
     - 27.3 / 25.8
     - 22.0 / 9.9
     - 1.7 / 0.3
     - 1.6 / 0.1
     - 0.1 / 0.0
   * - 5 to 10 um
     - 4,768
     - 3.2 / 7.1
     - 9.3 / 12.8
     - 11.5 / 12.4
     - 3.9 / 0.7
     - 4.6 / 0.3
     - 0.3 / 0.0
   * - 10 to 20 um
     - 2,946
     - 3.6 / 6.1
     - 9.4 / 13.0
     - 12.6 / 17.1
     - 5.6 / 3.5
     - 9.2 / 2.3
     - 1.9 / 0.1
   * - 20 to 40 um
     - 3,048
     - 6.6 / 8.4
     - 17.2 / 17.4
     - 21.6 / 26.9
     - 13.0 / 15.6
     - 20.4 / 13.9
     - 8.2 / 5.7
   * - 40 to 80 um
     - 2,409
     - 8.9 / 8.2
     - 26.0 / 20.4
     - 22.4 / 21.5
     - 29.3 / 39.2
     - 24.1 / 27.3
     - 22.8 / 19.9
   * - 80 um and over
     - 637
     - 4.0 / 2.3
     - 10.7 / 5.6
     - 11.3 / 7.8
     - 11.8 / 13.5
     - 14.4 / 21.0
     - 8.8 / 13.6

The global route lifts nets of 5 to 40 um to M6 (34.2 mm, against 16.5 mm routed), where the
router keeps them on M2 to M4, and keeps nets over 40 um lower than the router does (M3 36.7
against 26.0 mm). The router's M2 surplus lies mostly in nets under 5 um: the pin access that a
global route does not draw. The global router's help says that it always chooses layers with
their resistance in view, and M6 has the least resistance of the horizontal layers.

Capacity
========

Six first global routes with other layer adjustments (M2 at 0.30 or 0.20, M5 at 0, M3 at 0.25,
M6 at 0.2 or 0.3) moved no layer by more than 2.2 mm (M6 went from 74.4 to 72.2 mm with M6 and
M2 at 0.3), and M6 at 0.2 left 6 gcell edges over capacity. This is what r13
found: the global router lifts the wire by choice, not for lack of room below.

Layer holds
===========

The layout tool can hold a net to a range of layers, and both routers keep to it as far as they
can. Nets were held by the span of their pins' bounding box (half perimeter). First global
routes, in mm:

.. list-table::
   :header-rows: 1

   * - Holds
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - none
     - 41.5
     - 100.2
     - 101.7
     - 65.4
     - 74.4
     - 42.3
   * - under 10 um to M2-M4 (51,853 nets)
     - 42.1
     - 103.1
     - 103.5
     - 63.4
     - 72.0
     - 41.4
   * - under 20 um to M2-M4 (54,761 nets)
     - 43.5
     - 108.2
     - 106.2
     - 60.2
     - 68.2
     - 40.0
   * - 40 um and over to M4-M7 (2,319 nets)
     - 41.9
     - 89.5
     - 102.2
     - 71.7
     - 74.0
     - 46.7
   * - under 20 um to M2-M4, 40 um and over to M4-M7 (trial A)
     - 44.2
     - 96.7
     - 106.2
     - 67.5
     - 68.0
     - 44.3
   * - under 20 um to M2-M5, 40 um and over to M4-M7
     - 43.9
     - 90.5
     - 106.5
     - 72.0
     - 67.8
     - 46.0
   * - routed, r26
     - 59.2
     - 95.4
     - 96.3
     - 73.3
     - 65.6
     - 39.7

Held short nets give their M6 wire to M3 and M4 rather than to M2, so M3 and M4 rise further
above the routed lengths, and every hold of long nets lifts M7 above them.

Routed trials
=============

Trial A and trial B (under 10 um to M2-M4, 40 um and over to M4-M7) ran the route stage, the
timing ECO and the finishing stage on seven threads, then ``make check-rc``. Both routed with
no violations, in 236 and 240 s of detailed routing against r26's 102 s on eight threads, with
13 and 16 hold cells at the route stage (13 in r26) and a route-table WNS of +27.5 and +26.4 ps
(+27.7 ps in r26). The sign-off was not run on them.

.. list-table::
   :header-rows: 1

   * - Routed length (mm)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - R/C misses of 14
   * - r26
     - 59.2
     - 95.4
     - 96.3
     - 73.3
     - 65.6
     - 39.7
     - 5
   * - trial A
     - 53.9
     - 87.5
     - 96.4
     - 77.1
     - 72.3
     - 45.2
     - 8
   * - trial B
     - 53.0
     - 83.7
     - 95.3
     - 79.0
     - 74.3
     - 46.7
     - 7

The router followed the holds: the long nets took their M3 wire up to M5, M6 and M7 in the routed
layout too, so the global route's gap to the router moved with it. Trial A missed M2 R and C
(+15.4, +17.9%), M3 R and C (+12.4, +31.1%), M4 R (+9.9%), M5 C (-5.8%), M6 C (-10.4%) and M7 C
(-16.1%); trial B the same but M5 C. M2's factors (R 1.25, C 1.42) were fitted to wire that the
global route did not carry, and now read high; M6 and M7 C read low where more long wire lies.

What stays open
===============

- No hold set lowers M6 and M7 in the global route without raising M3 or M4, since the global
  route gives the held wire to the layers of least resistance in the range and not to M2, and
  the router takes any hold over, so the two routes move together. Holds kept to the global route
  alone were not run: r13 saw the router keep its layers whatever the guides held, but none of
  the global routes above meets M4, M6 and M7 at once, which would take about 11 mm of
  horizontal wire moved from M6 to M2.
- ``rc_correlation`` stays open with r26's 5 misses, the best of the layouts of release 1.3.
