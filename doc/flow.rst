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
Placement and the clock tree use the plain fit. The estimates on global routes multiply it by
the correlation factors, which are never below 1. The platform's own values are given beside
the fit for comparison.

.. include:: generated/layer_rc_fit.rst

Stage margins
-------------

Each stage repairs and judges setup at the clock period less its margin, on top of the
uncertainty of the constraints.

.. include:: generated/tech_margins.rst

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

The route stage writes the global-route estimate of each layer's total resistance and
capacitance, with the correlation factors applied. Finishing shares the extracted totals of each
net over its layers by routed length. The target is 5% on M1 to M7. Where the estimate reads
high, the global-route timing is pessimistic on that layer.

.. include:: generated/rc_correlation.rst

Metal-only ECO
==============

``make eco-fix`` changes the netlist of a finished layout on its spare cells and its wiring
alone. In ``make signoff`` it runs once the base has been signed off as ``rop``, and its result is
signed off as ``rop_eco`` and gives the hand-off views. It reads the base's final database and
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

In run r23 the stage took about 2.5 minutes on the base's final layout, 78 s of it in the 12
timing sessions. The scratch layout held 63,195 nets, 1,780 of their shapes widened, and routed
the 4 changed nets that carry wire in 37 um with 85 vias. The stage's timing of the result, with
the router's extraction, and the sign-off of ``rop_eco`` compare as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage
     - Sign-off of ``rop_eco``
   * - Setup WNS, func at SS
     - +29.9 ps
     - +28.6 ps
   * - Setup WNS, shift at SS
     - +3066.8 ps
     - +3059.4 ps
   * - Hold WNS, func at FF
     - +5.3 ps
     - +4.4 ps
   * - Hold WNS, func at SS
     - +18.4 ps
     - +17.7 ps

In the functional mode the stage reads 1.3 ps more setup slack at SS and 0.9 ps more hold slack
at FF than the sign-off, and in the shift mode 7.4 ps more setup slack. A fix that leaves less
than that at the stage is decided by the sign-off alone.
