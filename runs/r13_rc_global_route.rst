====================================================================
r13: global-route layer capacities against the routed layer share
====================================================================

After r11 the global-route estimate of wire R and C still missed extraction on three figures, all
reading high: M6 R +18.1%, M6 C +9.7% and M7 R +6.6%, with M3 R at +4.9%. The global route puts
wire on M6 and M7 that the detailed router keeps lower. This run tried to remove that cause in the
global route itself, by giving it per-region layer capacities that make its layer share match
what the detailed router does on this layout. The change is not kept, and the route settings and
correlation factors stay as in r11.

Every trial starts from the clock tree of the reference build of commit d367892, so placement
and the tree are those of the reference. Its ``make check-rc`` repeats the r11 figures
exactly. Layout runs used four threads. All figures below are on this one placement. The RTL is
being changed, and the closing figure will come from a new placement.

Cause
=====

We measured the wire length of each layer in the guides of the repaired global route and in the
routed wires of the reference layout. Each guide box longer than one gcell holds a wire from the
centre of its first gcell to the centre of its last, which gives the router's own layer totals
within 0.3%. The die is split into the west third (west of the macro rows), the band (between
and east of the rows) and the two macro rows with their pin channels. Lengths are in mm.

.. list-table::
   :header-rows: 1

   * - Layer
     - West, global / routed
     - Band, global / routed
     - Macro rows, global / routed
   * - M2
     - 12.7 / 22.5
     - 22.8 / 27.9
     - 3.9 / 4.5
   * - M3
     - 33.2 / 36.9
     - 50.0 / 45.9
     - 16.0 / 13.2
   * - M4
     - 33.0 / 29.7
     - 55.6 / 58.0
     - 10.9 / 8.1
   * - M5
     - 14.4 / 9.1
     - 33.3 / 37.4
     - 15.9 / 21.4
   * - M6
     - 14.7 / 8.7
     - 34.2 / 27.7
     - 31.7 / 33.9
   * - M7
     - 5.8 / 6.8
     - 21.6 / 22.0
     - 13.4 / 10.9

Each direction holds the same wire in both routes (horizontal 219.0 against 221.4 mm, vertical
203.4 against 204.0 mm). In the logic areas the global route puts 12.5 mm on M6 that the router
keeps on M2, and in the band also on M4, and over the macro bodies it puts 2.7 mm on M7 that the router keeps on M5.

M6 is not full where the global route overuses it. In the west third no gcell edge carries more
than 6 of its 8 or 9 M6 tracks, and most carry 1 to 4. The global router lifts the wire there by
choice, not for lack of room below, so a cut of capacity only moves wire on edges where it leaves
fewer tracks than are in use. The layer values do not steer that choice: the first global route
of the reference tree was the same to the micron with the plain fit and with the correlation
factors loaded.

Change
======

We counted the guide wires on every gcell edge of the reference route and, for each region and
layer that the global route overuses, took the track count that leaves the routed length when
each edge keeps at most that many. The router rounds the tracks of an edge down, and a region
adjustment acts on what the layer adjustment leaves (M2 at 0.5, with a region cut of 0.2 over the
whole die, lost 68.3% of its tracks), so each adjustment below leaves exactly the given number of
tracks on every edge of its layer.

.. list-table::
   :header-rows: 1

   * - Region
     - Layer
     - Global / routed (mm)
     - Tracks kept
     - Adjustment
   * - West third, from 5 um inside the core (the first 5 um hold the 146 M6 port pins)
     - M6
     - 14.7 / 8.7
     - 1 (7.2 mm)
     - 0.85
   * - West third
     - M4
     - 33.0 / 29.7
     - 4 (30.0 mm)
     - 0.53
   * - Band between the macro rows
     - M6
     - 34.2 / 27.7
     - 4 (30.0 mm)
     - 0.48
   * - Band between the macro rows
     - M4
     - 55.6 / 58.0
     - 7
     - 0.21
   * - Each macro
     - M7
     - 6.3 / 3.6
     - 2 (4.3 mm)
     - 0.68

M4 in the band is not overused, but it keeps only 7 of its 9 or 10 tracks, so that most of the
M6 wire moved there goes on to M2, which the router uses more than the global route does. The cuts of M6 by 0.15 to 0.40 that r11 tried leave 5
tracks or more, which by this count moves about 1 mm.

Judged at global route
======================

The first trial (a) moved the horizontal wire as derived but left 96 gcell edges over capacity
and took 6.4 mm more vertical wire onto M3. Each further trial put in the fix for what the one
before showed. The table gives the first global route of each; the routed lengths are those of
the reference layout.

.. list-table::
   :header-rows: 1
   :widths: 30 7 7 7 7 7 7 10 9

   * - Trial
     - M2 (mm)
     - M3 (mm)
     - M4 (mm)
     - M5 (mm)
     - M6 (mm)
     - M7 (mm)
     - Over capacity
     - Wire (mm)
   * - reference
     - 37.9
     - 97.7
     - 99.2
     - 63.5
     - 80.2
     - 41.1
     - 0
     - 532.5
   * - a: the caps above
     - 49.6
     - 104.1
     - 98.7
     - 66.1
     - 68.6
     - 38.5
     - 96 edges
     - 544.2
   * - b: a, M2 at 0.20 everywhere, M5 at 0 with 2 tracks in the west, M3 at 8 tracks in the two bus columns of the band
     - 54.7
     - 100.3
     - 97.1
     - 62.1
     - 68.2
     - 42.3
     - 109 tracks on 51 edges
     - 543.5
   * - c: a with M2 at 0.20 only
     - 53.4
     - 101.8
     - 96.6
     - 64.5
     - 67.7
     - 38.3
     - 9 edges
     - 539.4
   * - d: c with 5 M4 tracks in the west and 8 in the band
     - 48.6
     - 100.5
     - 102.3
     - 64.7
     - 66.8
     - 38.2
     - 5 edges
     - 536.7
   * - e: d with 3 M7 tracks over the macros
     - 48.5
     - 100.5
     - 102.4
     - 64.1
     - 66.8
     - 38.7
     - 3 edges
     - 536.4
   * - routed, reference
     - 55.1
     - 96.1
     - 96.0
     - 68.1
     - 70.3
     - 39.8
     - 
     - 

Of the 81 gcells marked in trial a, 59 lie in the columns of the M5 supply stripes (every
5.4 um), where the grid's vias from M2 up to M5 already take tracks. There the capped layers
leave fewer tracks than the local demand, so M2 was given the room (c). In trial b the M3 cut in
the two columns that carry the buses between the middle pin channels of the two rows put the
overflow at the channel mouths, where earlier cuts of M3 at the channels had put it too, and it
was dropped. From c on, each added track cleared some edges and left single tracks over on others
nearby. We stopped at e with 3 such edges (one horizontal at (45.0, 86.1) um, two M7 at the lower
edge of the upper macro row). When horizontal wire goes down to M2 and M4, the global route takes
part of the vertical wire down with it to save vias (in trial a the west third gained 4.0 mm of
M3 and lost 1.1 mm of M7), so M3 rose from 97.7 to 100.5 mm, and M4 stayed above the routed
length.

Detailed route with trial e
===========================

The route stage with the caps of trial e left the same 3 edges over capacity after repair, so
the stage stops there. To see how the router answers the new guides, we ran the detailed route
once with that stop lifted, then the finishing stage and ``make check-rc``. This run is a
measurement and not a candidate. The router ended with no violations and the finishing DRC found
none.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed share, r11
     - Global share, r11
     - Global share, trial e
     - Routed share, trial e
     - R / C error, r11 (%)
     - R / C error, trial e (%)
     - R / C error, trial e, unit factors (%)
   * - M2
     - 13.0%
     - 9.3%
     - 11.9%
     - 13.1%
     - 0.0 / -2.9
     - +23.8 / +22.0
     - -1.0 / +0.1
   * - M3
     - 22.6%
     - 23.4%
     - 24.0%
     - 22.7%
     - +4.9 / +1.5
     - +6.5 / +3.4
     - +6.5 / +6.4
   * - M4
     - 22.6%
     - 23.5%
     - 24.1%
     - 22.3%
     - +2.2 / -1.0
     - +6.9 / +3.4
     - +6.9 / +6.5
   * - M5
     - 16.0%
     - 15.0%
     - 15.1%
     - 15.7%
     - +3.2 / +1.1
     - +5.8 / +3.3
     - -3.0 / -3.1
   * - M6
     - 16.5%
     - 19.0%
     - 15.7%
     - 16.7%
     - +18.1 / +9.7
     - -2.9 / -11.4
     - -2.9 / -4.3
   * - M7
     - 9.3%
     - 9.7%
     - 9.1%
     - 9.4%
     - +6.6 / -4.1
     - -0.4 / -9.7
     - -0.4 / +0.3
   * - Misses of 14
     -
     -
     -
     -
     - 3
     - 7
     - 4

The routed length of every layer stayed within 1.5% of the reference route, so the router does
not follow the layer choice of the guides, as r11 found for smaller changes. The global share of
M6 and M7 now lies within one point of the routed share, but M3 and M4 read high by their length alone, and M2 now
reads 24% high because its correlation factors (R 1.25, C 1.28) were fitted for wire that the
global route did not carry.

The last column is computed, not run. It scales the layer shares of the trial's estimate to
correlation factors that carry only the unit values. R takes 1 on every layer, the least the
set-up allows. C takes the ratio of extracted to estimated capacitance per unit length on the r11
layout, divided by the same ratio for R, so that C errs as R does (M2 1.05, M3 1.07, M4 1.03, M5
1.21, M6 1.08, M7 1.11). With any factors of at least one, M3 R and M4 R still miss, because their
R factors are already 1 and their global routes are 5.1% and 7.3% longer than the routed wire. A
repair on those factors would also have timed other values than this run did.

Timing at SS, from the reports of the route stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 reference
     - Trial e
   * - First global route, WNS and TNS (20 ps margin)
     - -9.0 ps, -37.0 ps
     - -12.4 ps, -51.9 ps
   * - Repaired global route, WNS (20 ps margin)
     - +9.7 ps
     - +19.8 ps
   * - Global-route timing table, WNS (no margin)
     - +26.1 ps
     - +38.0 ps
   * - Route timing table, WNS (flow extraction)
     - +38.1 ps
     - +45.6 ps

What failed and what stays open
===============================

- None of the five capacity settings left the global route without overflow while it moved the
  M6 wire: trials a to e ended with 96, 51, 9, 5 and 3 gcell edges over capacity, and the route stage stops
  on any. A uniform cut per region meets the power grid's blocked tracks and the vertical buses
  between the macro rows, where the local demand needs more tracks than the cut leaves.
- Trial e, routed for measurement, missed 7 of 14 figures on the present factors, and would miss 4
  on factors that carry unit values only. It is worse than r11's 3 misses, so the route settings
  and correlation factors stay as they are.
- The derived caps rest on a model in which every gcell edge keeps the lesser of its guide wires
  and the cap. It foretold the M6 left in the west third and the band (7.2 and 29.5 mm, against
  7.2 and 30.0 mm foretold), but not where the moved wire went, nor the vertical wire that follows
  the horizontal down.
- The regions, caps and unit-value factors are fitted to this placement only. The sign-off was not
  run on trial e, and the stage WNS check was not run.
