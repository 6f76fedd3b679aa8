==========================
pileus-ROP flow bring-up
==========================

.. include:: generated/run.rst

The block ``rop`` is built by ``make`` from the RTL to the hand-off views on ASAP7, and every
stage takes its cell lists, wire model and setup margin from one technology set-up. This record
shows that set-up and how each stage's estimates compared with the sign-off of run |run|
(commit |commit|). The tables are written by ``scripts/doc_tables.py`` from that run's build
folder (``make docs-tables``), and the first line of each names the run and commit.

Technology set-up
=================

``tech/generate.py`` writes the set-up into ``build/tech/`` from ``tech/settings.toml`` and the
ASAP7 platform that is installed with the flow scripts (``make tech``). It reads the SS, TT and
FF Liberty of the LVT, RVT and SLVT libraries with the register file's view last, the technology
and cell LEFs, the kit's extraction rules and the platform's own layer RC, and writes the cell
lists and margins (``tech.tcl``), the don't-use list, the layer RC of the estimates and the
committed table ``tech/layer_rc_fit.csv``. Nothing is copied from the kit.

The settings can only narrow or tighten what the kit offers, and the generator stops with an
error on a set-up that would do otherwise:

- Each don't-use pattern must match a cell of the SS libraries, and each named clock, hold, tap
  and filler cell must exist in the kit.
- No clock buffer, inverter or root buffer may be barred, and the flops must still map to
  DFFHQN, whose scan twin SDFH the scan step swaps in.
- A correlation factor of the global-route estimate must be at least 1, since a lower one would
  make the estimate less pessimistic than the kit's rules.
- The stage margins must shrink from synthesis to routing and end at 0.

The set-up's stamp holds the generator, the settings and the platform's folder, so a change of
any of them redoes every stage after it.

Cell lists
----------

Each don't-use entry bars the cells that match its patterns, for the reason written beside it
in the settings.

.. include:: generated/tech_dont_use.rst

The clock tree, hold repair and finishing may place only the cells below.

.. include:: generated/tech_cells.rst

Layer RC
--------

Each layer's unit capacitance is fitted to the kit's extraction rules over simple patterns: a
wire with a neighbour track on each side at every spacing of the rules, over and under the
neighbouring layers, where each neighbour is present with the layer's planned track use. The
resistance is the mean of the rules' resistance rows. The residuals say how far the patterns
lie from the fitted value, as an rms weighted by how often each pattern occurs and as the worst
single pattern, so the fit stands for routing at the planned density and not for any one wire.
Placement and the clock stage's placement estimate use the plain fit. From release 1.3 every
global route, the clock stage's trial route and the route stage's, is timed from the kit's
extraction rules instead (Clock tree, below). The correlation factors, which are never below 1,
now serve only the route stage's R/C table. The platform's own values are given beside the fit
for comparison.

.. include:: generated/layer_rc_fit.rst

Via resistance
--------------

Neither the kit's extraction rules nor its technology LEF hold a via resistance, so the
extractor gives a via 0 ohm unless the database's cut layers carry one, and the sign-off puts
one on each before it extracts. The kit's own set-up states them for the flow's estimates, in
the libraries' unit: 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7. Since
commit 31ffafc those values go onto the cut layers before the extraction whose parasitics leave
the flow (``set_via_resistance`` in ``flow/via_resistance.tcl``), and the step stops if the
kit's set-up lacks a via between two signal layers. On r24's ECO layout the SPEF without them
held 9.0 Mohm over all nets against the sign-off's 18.7, and the mean ``clk`` arrival at SS came
8.7 ps early; with them the layout tool's extraction held 18.3 Mohm (run r25).

Final parasitics
----------------

The layout tool's extraction gives 9.4% more capacitance than the sign-off's on the same rules,
layout and vias (79.24 against 72.42 pF over all nets of r26's layouts), most of it on short nets
of the lower layers: nets that lie on M2 alone read 23% more, on M3 alone 14%, and on M6 and M7
alone within 5% (run r28, on r26's base layout, net by net against OpenROAD's extraction of the
same DEF). OpenROAD's extractor, which the sign-off runs, gives the sign-off's totals. Since commit
ef17b42 the final SPEF of the base (``make spef``) and of the ECO layout (``make eco-fix``) is
therefore extracted by OpenROAD from the final DEF, with the vias' resistance
(``flow/extract.tcl``), and the views take the ECO layout's SPEF over for each corner. The step
stops if a routed signal net has no parasitics in the file. On r26's layouts it wrote 72.42 pF and
18.65 Mohm, the sign-off's totals (run r28), and so it did in the release run r29. The stages' own
extractions, which their repairs and reports use, and the R/C table stay the layout tool's.
The layout tool hands an extraction to its timer only with ``-for_timing``. Up to commit d71aaa1
the finishing stage extracted without it, so its own timing report was timed with no wires (hold
-42.7 ps at SS on r29's base); since commit 4762a67 it is timed on the extraction with the vias,
and the stage stops if a sampled routed net reads no wire capacitance (run r30).

The stages up to routing, the route stage's extraction and the timing ECO leave the vias out,
since the tree, the stops and the estimates are set for an estimate without them. On r24's
layout, with the vias, the route stage's extraction read a port skew of 23.8 ps at SS against
its own 19.3 ps and the sign-off's 23.0 ps, and the clock stage's trial route read 28.6 ps on
the tree that signs off, over its stop of 25 ps (run r25).

Stage margins
-------------

Each stage repairs and judges setup at the clock period less its margin, on top of the
uncertainty of the constraints.

.. include:: generated/tech_margins.rst

Hold is repaired to 6 ps over the hold uncertainty at the clock stage, once on the placement
estimate and once more on its trial route, and at the route stage on the global route. Release
1.3 changes none of these margins. The route stage's hold repair now pads only the endpoints
under the margin, through the option in ``tools/route_repair.tcl``, as the ECO stage's repair has
done since run r12. Without it, a development run of the release commit's flow inserted 1,373
hold buffers at the route stage for 11 endpoints that missed the margin by 0.5 ps at most, and
with it 13. In run r23 the route stage had inserted 2,783 hold buffers after 5,584 at the clock
stage, and in runs r24, r26 and r29 it inserted 13 after 6,683 (``cts.log`` and ``route.log``).

The clock and route stages repair hold in functional mode only, and the ECO stage repairs what
misses in either mode. On the first layout of release 1.6's RTL the ECO stage read hold at FF in
shift at +1.2 ps on the FIFO's entries into the bank registers, which the sign-off read at
-6.4 ps (run r41): between ``ring_clk`` and ``clk`` the two tools' clock arrivals differ by about
7 ps, elsewhere by about 3 ps. The shift SDC now takes the hold requirement off the FIFO's
pointers and entries, as off the other crossings, since the shift never takes their D inputs.

Spare cells and kept nets
=========================

From release 1.2 the base layout carries groups of spare cells, and synthesis keeps by name the
nets that a later fix will reach for (*pileus-ROP specification*, Spare cells). Both serve the
metal-only ECO below.

Kept nets
---------

The synthesis script keeps every net of the top level that is not a block port, since the top
level only wires the units together, and the tile control's ``quad_ok``. A kept net keeps its
name and a driver of its own, and synthesis puts no buffer on it. Nets of more than 16 pins are
left free. These are the broadcast nets of the engine's slot ownership, the write masks and the
resets, up to 792 pins, and kept unbuffered they put the clock out of reach of synthesis, which
then relaxes every path. The script stops if ``pipe_ren``, ``rd_needs_tile`` or
``rd_tile_wait`` is missing, and it logs the count of kept and free nets.

The reset pins' bypass gates (``u_resets.u_core.bypass``, ``u_resets.u_ring.bypass`` and
``u_resets.fifo_bypass``, with which the FIFO synchronizers' gates may merge) are kept as well.
Without them synthesis built the core reset's bypass mux on release 1.6's RTL as a product of
three sums with a consensus term of the pin and the synchronizer's flop, which ``scan_mode`` at
0 does not block: the sign-off's crossing check found ``rst_n`` at 837 clock-gate enables, and
the route stage timed ``rst_n`` into ``l2_rsp_credit`` at -50.7 ps (first runs of r41). With the
gates kept, each pin meets only its gate with ``scan_mode`` and the synchronizers' first flops.

Spare placement
---------------

The placement stage sources ``flow/spares.tcl`` after the first placement, the pins, the scan
chains and the port buffers, and before the timing- and routability-driven global placement, so
that this placement sees the groups and spreads the logic round them. A group holds the cells of ``spare_group`` in
``flow/settings.tcl`` on two abutting rows of about equal width. Groups are placed in three
passes:

1. one in the middle of each of the eight pin channels;
2. one near each node of a checkerboard lattice of 17 um pitch (``spare_pitch``) over the core,
   skipped where a group already lies close;
3. one more at the sampled row site farthest from any group, repeated until every site, sampled
   on every row at a 1 um step, lies within 19 um of a group's farthest cell (``spare_reach``
   less ``spare_reach_margin``).

Each group takes the nearest free place on two rows, clear of fixed cells such as the taps and of
the three rows either side of each macro clock pin, where placement later moves the
register-file clock gates. Its cells are placed
FIRM. The gates and the tie net are ``dont_touch``. The gate inputs and the flop's D are on the
group's tie cell (net ``spare_<group>_low``), and the outputs are open. The flop's clock is on the
``clk`` root net, and the flop is left without ``dont_touch``, so that the clock stage gives it a
leaf of the register tree. The stage writes ``place/reports/place_spares.txt`` with the groups,
cells, pin-channel groups and the farthest sampled site.

``make check-spares`` measures the reach again over every row site of the final DEF of the base
and of the ECO's layout. A cell counts only while it is free: its inputs on the group's tie net,
the flop's clock on a clock net and its outputs driving nothing. On the base every site must have
a whole free group within ``spare_reach`` (20 um). On the ECO's layout the cells in use must be
exactly those whose pins the edit's log shows moved, on the nets that it names. Each cell type
with no cell spent must then have a free cell within 20 um of every site, and a spent type's reach
is only reported. With group 30 taken out of a placed layout the check failed at 34.56 um.

Clock tree
==========

The clock stage builds the register trees of ``clk`` and ``ring_clk`` in one call to the tree
builder. A leaf buffer drives at most 32 registers (``clock_leaf_sinks``) within the builder's
own span, and no wire between two cells of a tree is longer than 60 um
(``clock_buffer_distance``). From release 1.4 a gated trunk whose leaves spread too wide is split
after the call (below). The macro branch ends at the 32 register-file clock gates as in release
1.1, and the stage reports its lead at the macro pins (``macro_lead_ff_ps``, at least 50 ps).

Leaf bound
----------

On the development base of release 1.2 (run r22's build, commit 1028a8c) the builder's own bound
of 64 registers let the leaf ``clknet_leaf_6__012376_`` (BUFx16f) behind ``u_back.u_gate_b2``
take 46 B2 registers over 23.4 x 22.4 um. Those registers arrived 39 ps later on the extraction
of the routed layout than on the clock stage's placement estimate (``b2_depth[20]``: 285.5 ps
on the estimate, 324.6 ps extracted, at SS). Most of it came from the gated tree's trunk net
``clknet_0__012376_``, with 16 pins and 210.7 um of routed wire, 105.5 um of it on M6 and 99.7 um
on M7. Its wire delay was 5.8 ps on the placement estimate and 44.4 ps on extraction, and the
leaf buffer behind it saw a slower edge (39 ps of slew on the estimate, 51 ps extracted). Over
the sign-off's 9,810 port registers of that layout the port skew was 8.9 ps on the placement
estimate, 43.3 ps (SS) and 45.0 ps (FF) on the extraction of the routed layout, and 52.7 ps at
sign-off. The clock stage could not see the fault.

Release 1.2 bounded every leaf to a span of 15 um, at the cost of 1,597 clock buffers. Release
1.3 bounds the sinks of a leaf for the whole tree call instead and limits the distance between
tree cells. These development trials ran on the same placement with 4 threads and were judged on
the clock stage's trial route (below):

.. list-table::
   :header-rows: 1

   * - Leaf setting
     - Port skew, SS / FF (ps)
     - Clock buffers
   * - leaves within 15 um (release 1.2)
     - 21.2 / 19.0
     - 1,597
   * - at most 24 sinks
     - 27.7 / 27.0
     - 867
   * - at most 32 sinks
     - 32.8 / 32.4
     - 612
   * - at most 32 sinks, 60 um between cells
     - 24.8 / 23.7
     - 615
   * - at most 24 sinks, 60 um between cells
     - 45.7 / 45.4
     - 889

With leaves of 32 registers alone the trunk of the B2 tree still spanned the four lanes. The
distance bound splits it.

Port skew stops
---------------

After the tree and the first repairs, the clock stage routes the whole design globally, times the
route from the extraction rules, and judges the port skew of ``clk`` at SS and FF. A port register
is one on a path from an input other than ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n`` and
``scan_mode`` (``scan_en`` included), or on a path to an output, which gives the sign-off's
functional count of 9,810. The port skew is the largest distance of a port register's arrival
from the mean arrival of all registers of the clock. Until release 1.2 the stage left out the
registers that ``scan_en`` reaches and counted 3,065. The stage stops above 25 ps
(``cts/reports/port_skew_cts.txt``, repeated in ``cts.txt``). It then repairs hold on the trial
route with a 6 ps margin, and goes back to the layer values for its tables.

The route stage writes every register's arrival on the extraction of the detailed route and
stops above 40 ps (``route/reports/port_skew_route.txt``). The 25 ps of the clock stage leave
20 ps of the specification's 45.45 ps for what routing changes, and the route stage catches a
tree that moves by more than 15 ps of it before the sign-off does.

Both stops were seen to fail. The clock stage with the clock settings of release 1.2's
development base (the builder's own leaf bound and no distance), on the same placement with 8
threads, stopped at 49.7 ps (SS) and 50.6 ps (FF) at
``u_back.g_lane[1].u_lane.b2_product_low[43]``, the register that r22's sign-off named. The
route stage on r22's routed layout stopped at 43.3 ps (SS) and 45.0 ps (FF).

The port skew of runs r24, r26 and r29, on the same layout, at each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Limit (ps)
     - SS (ps)
     - FF (ps)
     - Latest port register
   * - clock stage, trial route
     - 25
     - 24.8
     - 23.7
     - ``u_back.g_lane[1].u_lane.b2_depth[22]`` at both corners
   * - route stage, extraction
     - 40
     - 19.3
     - 19.4
     - ``u_back.g_lane[1].u_lane.b2_depth[22]`` (SS), ``u_back.g_lane[0].u_lane.b2_negative[0]`` (FF)
   * - sign-off (``clocks``)
     - 45.45
     - 23.0
     - 23.8
     - ``u_back.g_lane[0].u_lane.b2_negative[0]`` at every corner

The clock stage passed its stop by 0.2 ps at SS. With the chains in tree order (release 1.4) the
same tree read 25.0 ps at SS and stopped the flow, which led to the split of the B2 trunk below.
In run r42 (commit 4b32048, release 1.6) the port skew is:

.. list-table::
   :header-rows: 1

   * - Stage, run r42
     - Limit (ps)
     - SS (ps)
     - FF (ps)
     - Port register farthest from the mean
   * - clock stage, trial route
     - 25
     - 13.6
     - 10.7
     - ``u_back.g_lane[3].u_lane.wr_color[8]`` at both corners
   * - route stage, extraction
     - 40
     - 12.2
     - 8.1
     - ``u_tiles.u_ctrl.pend_clear[5]`` at SS, ``u_back.g_lane[3].u_lane.b1_depth[9]`` at FF

On release 1.3's RTL the same flow read 15.1 and 12.0 ps at the clock stage (run r33), on
release 1.4's layout 22.4 and 11.2 ps (run r39), and on release 1.5's 18.4 and 19.2 ps (run
r40).

Gated trunks
------------

The tree builder drives the leaves of each gated tree from one buffer behind the gate. Behind
``u_back.u_gate_b2`` that trunk reached 22 leaf buffers over 58.8 x 59.9 um. On the clock stage's
trial route of the 1.4 development layout its wire took 27 ps at SS (209.0 ps at the trunk
buffer, 236 to 239 ps at the leaf inputs), and the slow edge that it gave the BUFx8 leaves cost
them about 55 ps each. The B2 registers were then the latest of the block, 25.0 ps after the
mean.

The clock stage now splits every gated trunk whose leaves spread wider than 100 um (width plus
height, ``gated_trunk_span``) in two by location. Each half gets a clock buffer of half the
trunk buffer's drive (BUFx12f for BUFx24) at its own centre, so no level is added. The gate then
drives the wire out to both halves and takes the strongest clock gate of the set-up's list
(ICGx5). Every gated trunk is listed in ``cts/reports/gated_trunks.txt``. On the layout of run
r33 only the B2 trunk was split; the next widest are ``u_back.u_gate_wr`` (97.1 um) and ``u_back.u_gate_b1``
(87.3 um). These trials ran on release 1.3's RTL from the same placement, at the clock stage's
trial route (run r33):

.. list-table::
   :header-rows: 1

   * - B2 trunk
     - Port skew, SS / FF (ps)
     - Hold cells on the trial route
   * - as built (ICGx1, one BUFx24)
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

The split alone left the small gate driving two long wires, and the B2 registers came 37 ps
late at SS. On the extraction of run r33's routed layout the B2 registers arrived 9.1 ps before
the mean at SS (5.0 to 13.0 ps), where they arrived 11.5 ps after it in release 1.3 (run r29).

Clock estimates
---------------

The reference for every clock estimate is the extraction of the routed layout, compared register
by register over the 9,870 registers of ``clk`` (the macros left out) at SS. On the layout of
release 1.2 (run r23) the clock stage's placement estimate was right on average and uneven, and
the global route read late:

.. list-table::
   :header-rows: 1

   * - Estimate, release 1.2 layout (r23)
     - Mean (ps)
     - Spread (ps)
     - Least to largest (ps)
   * - clock stage, placement
     - -0.1
     - 30.7
     - -21.1 to +9.6
   * - global route, layer values with the correlation factors
     - +14.1
     - 29.7
     - +6.2 to +35.9
   * - global route, layer values without the factors
     - +9.1
     -
     -

The spread is the largest difference less the smallest. The 31 ps by which the global route was
once said to run late compared it with the sign-off's mean insertion. Against the same layout's
extraction, register by register, it was 14.1 ps. On r22's layout the global route read +22.6 ps
on average from the layer values, up to +59.7 ps, and +0.9 ps from the extraction rules, -3.0 to
+8.1 ps.

Two causes were checked first:

- The tree's non-default rule ``CTS_NDR_0`` has the layers' own widths and double spacing, and in
  r23 it was on 63 of 1,796 clock nets. Estimates from the layer values have one R and one C per
  layer, so they take neither the width nor the spacing of any rule.
- The global route put the clock wire on M4 and M5 (12,753 and 7,915 um in r23), where the
  detailed router carried the gated trees' trunks on M6 and M7 (6,027 and 5,544 um against
  3,890 and 1,277 um in the global route). The leaf nets of 5 pins or more came out 35% longer in
  the global route (38,243 um) than routed (28,287 um), since the global route wires gcell
  centres. The clock wire was 41,330 um in the global route and 30,751 um routed.

Both stages now price their global routes from the kit's extraction rules, with each route's
width, spacing and neighbours, through the router's own setting in ``tools/estimate_rules.tcl``.
No value measured on a layout enters the set-up. The layer fit stays the estimate of placement
and of the clock stage's tables, the correlation factors serve the R/C table alone, and the
factors' floor of 1, the stage margins and the hold uncertainty are unchanged.

``make check-clock-estimate`` compares the clock stage's placement estimate, its trial route and
the route stage's global route with the route stage's extraction, register by register at SS,
and fails unless the global route's mean difference is within 10 ps and its spread within 20 ps
(``build/checks/clock_correlation.txt``). It failed on r23's global-route arrivals from the layer
values (+14.1 ps, 29.7 ps). In runs r24, r26 and r29, on the same layout:

.. list-table::
   :header-rows: 1

   * - Estimate, runs r24, r26 and r29
     - Mean (ps)
     - Spread (ps)
     - Least to largest (ps)
   * - clock stage, placement
     - +0.5
     - 32.9
     - -23.6 to +9.3
   * - clock stage, trial route
     - -0.3
     - 9.4
     - -3.3 to +6.2
   * - global route (held to 10 ps and 20 ps)
     - -0.1
     - 10.1
     - -3.4 to +6.7

The placement estimate still reads 363 registers more than 15 ps early, up to 23.6 ps, and every
one of them is a B2 register behind the gated trunks (read from the run's arrival tables). In
those runs the clock stage repaired hold on that estimate first, then on the trial route.

Release 1.4 repairs hold at the clock stage once, on the trial route, and splits the B2 trunk.
In run r42 (``make check-clock-estimate``):

.. list-table::
   :header-rows: 1

   * - Estimate, run r42
     - Mean (ps)
     - Spread (ps)
     - Least to largest (ps)
   * - clock stage, placement
     - +0.9
     - 14.0
     - -6.5 to +7.5
   * - clock stage, trial route
     - +0.1
     - 7.8
     - -3.5 to +4.2
   * - global route (held to 10 ps and 20 ps)
     - +0.4
     - 8.4
     - -3.7 to +4.6

The split narrowed the placement estimate's spread from 32.9 to 16.6 ps on release 1.4's layout
(run r39), but it is not cured: on release 1.5's it spread over 25.9 ps and read registers
17.1 ps early (run r40), and on release 1.6's it spreads over 14.0 ps. No hold repair runs on
it. The clock stage's tables and
``clock_arrivals_cts_placement.csv`` still come from it.

Scan chains in tree order
=========================

The placement stage stitches the chains by location before the tree exists, so two neighbours
on a chain often sit on branches that part near the root. At FF the hold check of such a link
carries the early and late derates on both unshared clock paths and the skew between them,
against a path of one clock-to-QN and no logic. In release 1.3, 4,717 of the 6,696 hold cells
padded scan inputs, and 4,697 of those sat on links whose clock paths parted above the clock
gates (run r32, ``runs/hold_cells_baseline.txt``).

The clock stage now stitches the chains again once the tree stands (``flow/scan_restitch.tcl``):

- It traces the chains of the placed design from ``scan_in`` to ``scan_out`` and stops unless
  they hold exactly the elements of the placement stage's record
  (``place/reports/scan_order.csv``), in its order. Spare flops are never on a chain.
- It times a global route from the extraction rules, and takes each chain flop's clock arrival
  at FF.
- The flops of one leaf follow each other, walked from the nearest. The leaves follow a
  depth-first walk of the tree, and under each parent the branch with the later mean arrival
  comes first, so that a move between leaves launches from the later one.
- The walk is cut into the chains' lengths from the placement stage (1,404 to 1,405 clk flops,
  and one for chain 7).
  Within each chain the leaf nearest ``scan_in`` moves to the front and the leaf nearest
  ``scan_out`` to the end. Chain 7 starts with the clk flop nearest its ``scan_in``, which feeds
  the lockup latch, and its 1,465 ``ring_clk`` flops follow in their own tree order. The latch is
  moved onto that flop's leaf net and placed beside it.
- No segment ends on a synchronizer's first stage, and buffers that repair had put on the old
  links are removed once they drive nothing (17 in r42). The search for the old links passes
  buffers and inverters, clock inverters among them.
- The old link to each ``scan_out`` is cut only at a buffer that feeds the port alone, through
  buffers and inverters. A repair buffer on the last flop's output may also drive logic, and a
  cut at its input handed that logic to the chain's new last flop: the sign-off's equivalence
  check found four register-file write data inputs changed on a development layout of release
  1.4, and the netlist written after each step of the clock stage placed the change at the
  restitch (*r34: release run of 66bd32a, not recorded*).
- The new order is recorded in ``cts/reports/scan_order.csv``, the port distances in
  ``scan_restitch.txt``, and every link's hold slack before the repair in ``scan_links.csv``.

In run r42, 4 of the 11,292 links were under the 6 ps margin before the repair, all between
leaves, the worst at -0.6 ps. After every repair 29 hold cells pad scan inputs, 13 of them on
links from a ``scan_in`` port. The first flop of a chain lies 32.1 to 180.3 um from its
``scan_in`` pin and the last 8.8 to 115.0 um from its ``scan_out`` pin (``make check-chains``),
against 55.0 to 241.6 um and 45.1 to 177.2 um in release 1.3. ``make check-chains`` holds them to
150 um. Each chain takes a stretch of the tree order, and the ports sit together in the
north-west, so chains whose stretch lies far from them start far from them: on release 1.4's
layout the first flop of chain 0 was 182.4 um from ``scan_in[0]`` (run r39), and on release
1.6's the first flop of chain 4 is 180.3 um from ``scan_in[4]`` (listed).

``make check-chains`` holds both final netlists to these rules and to the record, and
``make check-chains-mutants`` shows it failing on a netlist without the lockup latch and on one
with two flops swapped. ``make check-scan`` shifts every chain in simulation and compares what it
shifts with the record.

Hold repair
===========

Every hold repair renames its cells after itself: ``hold_clock_setup_*`` (setup repair at the
clock stage), ``hold_clock_trial_*``, ``hold_route_setup_*`` and ``hold_route_*``. ``make
hold-cells`` counts and classifies the hold cells of the final netlist by the endpoint that each
pads, the stage that put it in and, for register endpoints, where the launch and capture clock
paths part. ``make check-hold-cells`` holds the count to the release 1.4 targets against the
baseline of release 1.3. In runs r40 and r42:

.. list-table::
   :header-rows: 1

   * - Hold cells
     - Release 1.3 (r32)
     - Run r40
     - Run r42
   * - total
     - 6,696
     - 2,672
     - 2,537
   * - scan inputs
     - 4,717
     - 32
     - 29
   * - data inputs
     - 1,933
     - 2,633
     - 2,508
   * - inputs of other logic
     - 4
     - 7
     - 0
   * - several classes at once
     - 42
     - 0
     - 0
   * - by stage
     - 5, 4,543, 2,135, 1, 12 (clock setup, clock placement, clock trial, route setup, route)
     - 2,672 at the clock stage's trial route, none at the route stage
     - 2,537 at the clock stage's trial route, none at the route stage

The data inputs rose. Of their cells 1,723 follow input ports in run r39, 1,913 in r40 and 1,832
in r42, against 1,412 in r32.
In run r33, on release 1.3's RTL, 961 of those padded the response FIFO's entries (579 in r32).
On the trial route the eight entries of a FIFO read one input port a ps or two apart, and the
repair pads them apart, about four cells to a port, where the repair on the placement estimate
had put one cell before the fanout. Register launches rose from 516 to 663 in r39, 683 in r40
and 650 in r42 (715 in r33). In r33,
of the 290 that padded WR or ZT registers, 164 were launched by B2 registers, which arrived about
20 ps earlier than in release 1.3 against the WR registers, and 126 by M1 registers. A trial that put one hold cell after each such
input before the repair (601 cells) brought the clock stage's count to 1,828, but the route
stage's global route then ended with one gcell edge a track over capacity, in the logic between
the macro rows, and that trial was not kept (run r33).

Estimates against sign-off
==========================

Stage WNS
---------

Every stage writes the setup slack of each endpoint at SS without its margin, and the table
compares the worst of them with sign-off's worst setup slack. A positive difference is slack
that the stage saw and sign-off did not.

.. include:: generated/stage_wns.rst

Synthesis and the floorplan time the netlist before layout buffers its high-fanout nets, so
their WNS lies far below sign-off's and is no measure of their margins. The worst endpoint can
differ from stage to stage. The project's check ``make check-stage-wns`` therefore also compares
endpoint by endpoint, and fails if an endpoint that met its margin at global route fails at
sign-off.

The ECO stage between route and finish times each mode and corner alone on extracted
parasitics and repairs only what would fail sign-off, with no margin of its own. When nothing
fails it writes the routed database through unchanged, so its row then repeats the route's
layout timed in one corner a session. Run r12 showed it repairing a route with planted
violations.

The layout tool's timer by default treats a gate's inputs on the same net as switching together.
The sign-off's timer takes them one at a time. On the layout of release 1.0 that made one gate on
the ``quad_ready`` path 6.2 ps faster than the sign-off reads it, in the minimum delay at SS (run
r17). Since release 1.1 every stage takes the inputs one at a time, through the timer hook that
``tools/README.rst`` describes, so the stages' hold repair reads those paths as the sign-off does.

Margins against the loss
------------------------

The slack loss of a stage is its WNS less sign-off's WNS, rounded to 0.1 ps. A margin proved
enough when it is at least the loss and at most twice the loss, too little when it is below the
loss, and too much when it is more than twice the loss. A stage whose loss is zero or negative
needs no margin, so any margin above zero counts as too much there. A margin that is too little
lets a stage pass paths that sign-off fails, and one that is too much makes the stage repair
paths that sign-off would pass, at the cost of area and run time.

.. include:: generated/stage_margins.rst

Global-route R and C
--------------------

The route stage writes each layer's total resistance and capacitance on the global route from
the layer values with the correlation factors applied. Finishing shares the extracted totals of
each net over its layers by routed length. The target is 5% on M1 to M7. Since release 1.3 the
route stage times its global routes from the extraction rules, so the table measures the layer
fit and its factors against extraction, not the timing of the global route. Both sides leave the
vias out: the estimate holds them apart, and the finishing stage extracts the table's side
before it puts the vias' resistance on the cut layers. The misses follow the layers' lengths:
in runs r24, r26 and r29 the global route lays 74.4 mm on M6 where the detailed route lays 65.6 mm,
and 5% more than it on M3 and 7% more on M7, while each of these layers' resistance per um lies
within 2% of extraction. M2's capacitance
factor was raised from 1.28 to 1.42 after it read 10.1% low in run r23. M6's R and C and M7's R
read high and would need factors below 1, which the set-up refuses, so 3 misses is the floor.
Run r30 cut M3's capacity by region, which overflowed at the pin channels' mouths, and held
nets of 30 to 60 um to M4-M7 in the global route alone: M3 then passed, but the router laid
2.6 mm more on M3 and 3.0 mm less on M5 than before, and M5 missed in R and C.

.. include:: generated/rc_correlation.rst

Metal-only ECO
==============

``make eco-fix`` changes the netlist of a finished layout on its spare cells and its wiring
alone. In releases 1.2 and 1.3 it ran in ``make signoff`` once the base had been signed off as
``rop``, and its result was signed off as ``rop_eco`` and gave the hand-off views. Release 1.4
carries release 1.2's fix in its RTL and ships one layout, so the ECO's flow stays in the tree
outside the build, and runs at commit 7704903 as described here. On release 1.4's layout it
missed setup at SS on three register-file read gates behind the spare AND2 (-1.9 ps at sign-off,
run r36). It reads the base's final database and
DEF (``build/rop/final/rop.odb`` and ``rop.def``) without making them a prerequisite, so a copied
layout does not start the stages before it again, and it writes the DEF, database, netlist,
parasitics and GDS of the result into ``build/rop_eco/final/``, with a stamp for each step as the
other stages have:

1. The edit session reads the final database and sources the edit, ``flow/eco_fix_pipe_ren.tcl``
   for release 1.2 or the files named in ``ECO_FIX_EDIT``. It stops if any cell, fill included,
   was added, removed, moved or resized. It takes the wires off every changed net and writes the
   patched DEF, its netlist and the list of changed nets.
2. ``scripts/eco_route.py held`` writes a scratch DEF in which every other net is special wiring,
   each wire, patch and via at its drawn size. The changed nets stay regular and unrouted.
3. The scratch session routes the changed nets globally and in detail, and checks their
   antennas and design rules.
4. ``scripts/eco_route.py splice`` puts the changed nets' new wiring into the patched DEF, whose
   other nets keep their text byte for byte.
5. A session reads the spliced DEF and writes the final database. A DEF carries no
   ``dont_touch``, so this session marks each group's tie net and every spare gate still free
   again, and stops unless the marks number the spare gates less those that the edit took
   (``reports/eco_spares.txt``). The finish session counts the marks in the database again,
   checks the placement, the power grid, the design rules, antennas, opens and the spacing of
   non-default rules on the whole layout, and writes the netlist and parasitics.
   ``scripts/eco_route.py compare`` then requires that only the changed nets' text differs from
   the start DEF.

The target also times the start and the result, one session for each mode and corner with FF
first, and fails on any setup, hold, slew, capacitance or fanout violation of the result
(``build/rop_eco/timing/reports/eco_fix_timing.txt``). A repair, where one is needed, is a
further edit on spare cells and wiring.

The release 1.2 fix
-------------------

``pipe_ren`` becomes the AND of ``rd_needs_tile`` and ``u_tiles.u_ctrl.quad_ok``. The edit finds
each net by its name, or by the name with escaped dots, and stops with a message if one is
missing or has no driver. It takes the free spare and2 nearest the centre of the pins of
``pipe_ren``'s loads and of the two inputs' drivers. A spare and2 is free while both its inputs
are on the net that its group's tie cell drives and its output is open.

.. list-table::
   :header-rows: 1

   * - Net
     - Change
   * - ``pipe_ren``
     - driven by the spare's ``Y``
   * - ``rd_needs_tile``, ``u_tiles.u_ctrl.quad_ok``
     - gain the spare's ``A`` and ``B``
   * - the group's tie net
     - loses the spare's inputs
   * - ``eco_pipe_ren_spent``
     - new, holds the old driver's output alone and needs no wire

Holding the other nets
----------------------

The detailed router may move the wires of any routed regular net to make way for new ones, so
the scratch layout gives it none but the changed nets. A regular wire reaches half its width past
its end points and a special one does not, so each held wire is written with its true extent.
The router keeps only a layer's own spacing from special wiring. The wires and via pads of the
clock nets' non-default rule (double spacing) are therefore widened by the extra spacing in the
scratch layout, which serves the route alone. There they meet neighbouring held wiring and break
width tables, so the scratch session counts those violations before the route and requires the
same ones after it, and none that touches a changed net. The splice requires that the held
wiring and the cells come out of the route exactly as the session read them. The final check
then counts places inside a non-default rule's spacing on the real shapes.

Against sign-off
----------------

In run r24 the stage took about 3.5 minutes on the base's final layout, 126 s of it in the 12
timing sessions. The scratch layout held 60,610 nets, 711 of their shapes widened, and routed the
4 changed nets that carry wire in 37 um with 77 vias. The stage's timing of the result, with the
router's extraction, and the sign-off of ``rop_eco`` compare as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage
     - Sign-off of ``rop_eco``
   * - Setup WNS, func at SS
     - +27.7 ps
     - +30.0 ps
   * - Setup WNS, shift at SS
     - +3019.8 ps
     - +3013.0 ps
   * - Hold WNS, func at FF
     - +5.4 ps
     - +3.8 ps
   * - Hold WNS, shift at FF
     - +0.2 ps
     - +3.8 ps
   * - Hold WNS, func at SS
     - +19.6 ps
     - +18.3 ps

The stage read more slack than the sign-off in three places: 1.6 ps of hold at FF and 1.3 ps at
SS in the functional mode, and 6.8 ps of setup at SS in the shift mode. It read less in two: 2.3
ps of setup at SS in the functional mode, and 3.6 ps of hold at FF in the shift mode. The stage
reports no endpoint name, so the shift-mode hold was not traced to its path. A fix that leaves less slack at the stage than
the stage's optimistic readings is decided by the sign-off alone.
