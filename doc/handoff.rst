===========================
pileus-ROP hand-off notes
===========================

.. include:: generated/run.rst

The block ``rop`` is the fragment back end of one GPU slice, one flat hard macro of 185.76 x
125.28 um on ASAP7 at 1.1 GHz with 16 register-file macros, placed 16 times in the GPU. Its
behaviour at the ports is specified in *pileus-ROP interfaces*, and what the GPU must provide
around it in *pileus-ROP integration*. These notes give what the integrator receives and the
figures behind it.

Every figure here comes from run |run|, ``make signoff`` on commit |commit|, and is written
into the tables by ``scripts/doc_tables.py`` from that run's build folder. The release run
writes the tables again (``make docs-tables``), and the first line of each table names its run
and commit.

Views
=====

The views are those of the one layout, ``rop``, which release 1.5 lays out anew from the RTL
with release 1.2's read fix in it, as release 1.4 did. Releases 1.2 and 1.3 handed over the
layout after a metal-only ECO (``rop_eco``) instead. All views are written from the final database by ``make views``, one layout session
for each corner in the functional mode (``func``), and after it one session for each mode
(``func`` and the scan shift mode ``shift``) and corner that writes that corner's constraints.
Each session loads that corner's Liberty alone and reads the mode's constraints without their
``set_driving_cell`` lines, which go back into the written SDC. It takes the clocks as propagated
through the built tree. The corner's first session takes over the layout's final SPEF,
which OpenROAD's extractor, the sign-off's, writes from the final DEF with the kit's via
resistance on the cut layers, as that corner's SPEF; the constraint sessions read that SPEF. The
kit has one set of extraction rules, so the three files hold the same parasitics, and these are
the sign-off's (72.42 pF and 18.65 Mohm over all nets in run r29). Up to commit ef17b42 the
layout tool extracted them, with 9.4% more capacitance. The functional sessions write the Liberty timing model of the
block at their corner, and the SS session also writes the abstract LEF and the netlist without
fillers and taps. The abstract names no ``SYMMETRY``, and the copies are placed unflipped, with
their origin on a multiple of 0.192 um, where every signal pin lies on a track of its layer
(*pileus-ROP integration*, Pins).

The SDC is written for each corner (``rop_func_SS.sdc`` and so on) because its port budgets name
a reference pin of each clock, the register nearest the mean clock arrival, and the sign-off
takes that register one corner a session. A single SDC for all corners names the register
nearest the mean at all three at once, whose late arrival at SS lay 2.3 ps from the sign-off's
reference in run r24. Up to run r24 the extraction gave each via 0 ohm, since neither the kit's
extraction rules nor its technology LEF hold a via resistance. On r24's ECO layout, rebuilt in
run r25, that SPEF held 9.0 Mohm in all, against the sign-off's 18.7, and its mean clock arrival
at SS was 8.7 ps earlier than the sign-off's; with the vias it holds 18.3 Mohm.

The GDS is the final DEF streamed with the kit's cell layouts, and the register files
stay empty cells in it, because the kit has no layout for them.

The layout tool writes the timing model with an ideal ramp at each input, and its timer adds the
slew that the port's wire gives a step to the ramp's slew in full. A port driven by a cell, as
the sign-off times it, gets about the root of the sum of their squares. The views stage
therefore moves the slew index of each input's setup and hold tables so that the first cell sees
the slew of that root (2,608 tables on 651 inputs). Without this, ``scan_in``, whose wires are
the longest of the inputs, read 5.4 ps less setup slack and 4.6 ps more hold slack than the flat
block at SS in the view check of run r23. In run r29 the three models, from the sign-off
extractor's parasitics with the vias, pass every port group, with ``scan_in``'s setup 1.6 ps
(SS), 1.0 ps (TT) and 0.3 ps (FF) from the flat block (1.5, 0.8 and 0.1 ps in r26 on the layout
tool's parasitics). The timing models take the inputs
of a gate one at a time, as the sign-off's timer and every layout stage do. The layout tool's
timer by default treats inputs on the same net as switching together, and in run r17 that made
the SS model's ``quad_ready`` hold 6.2 ps shorter than the flat block (a gate with two inputs on
one net).

.. include:: generated/views.rst

The digests let a receiver check that its files are those of the run.

Scan chains
===========

The eight chains run from ``scan_in[k]`` to ``scan_out[k]`` as *pileus-ROP interfaces* (Scan)
gives them. From release 1.4 their order is that of the clock tree: the clock stage stitches
them again once the tree stands, a leaf's flops one after another and the leaves depth first
(*pileus-ROP flow bring-up*, Scan chains in tree order). Chains 0 to 6 hold 1,404 or 1,403
``clk`` flops. Chain 7 holds one ``clk`` flop, the lockup latch ``scan_lockup_7`` on that flop's
leaf and the 1,463 ``ring_clk`` flops. The scan flop has only an inverted output, so each flop
inverts the bit that it passes on, and the latch does not.

The views hold the chains as scan DEF (``rop_scan.def``, DEF 5.8), which ``scripts/scan_def.py``
traces from the hand-off netlist and writes with ``make views``. Each chain is one ``ORDERED``
group from its ``START PIN`` to its ``STOP PIN``, each flop with its ``SI`` and ``QN`` pins and the
latch with ``D`` and ``Q``, in shift order. The order is the layout's, so the test program takes the
file as it stands, with the netlist, to map each shifted bit to its register and to count the
inversions along a chain, and it must not reorder a chain, since no stitch follows the patterns.
Each chain has a partition of its own (``scan_partition0`` and so on) only because DEF readers
want one. ``make check-chains`` holds the final netlist to the order that the clock stage
recorded, and ``make check-scan`` shifts every chain of it in simulation.

Pins
====

The pins sit on the edges that *pileus-ROP integration* (Pins) names. The L2 pins keep to the
band between the two register-file rows, and the north pins to the part of the edge west of the
macro row, so that no port wire crosses a row. Signal pins are on M4 and M6 on the west and east
edges and on M5 and M7 on the north edge. The supplies are pins on the M9 straps over the whole die, where the GPU's bumps land.
The table is read from the PINS section of the final DEF. Positions are pin centres from the
die's lower left corner.

.. include:: generated/pins.rst

Clocks and port budgets
=======================

The two clocks come from unrelated sources. Their periods and uncertainties in the functional
constraints:

.. include:: generated/clocks.rst

The budgets below are the delays outside the block, from the functional constraints. They
count from the mean arrival of each clock at the block's registers, not from the clock pin, so
the insertion delay of the tree is the block's own and moves no budget. The inputs assume a
``BUFx4_ASAP7_75t_L`` driver and the outputs a 4 fF load. The reset pins are asynchronous. Their
delay of 0 only ties them to a clock, and each is held to one ``clk`` period into its
synchronizer by a maximum delay, with no hold requirement.

.. include:: generated/port_budgets.rst

Clock tree
----------

Each clock has one register tree from its pin. Each of the 32 clock pins of the register files
has a clock gate of its own in its macro pair's pin channel, which passes the clock only in the
clocks in which that port is read or written. The gates hang on a branch of their own from the
``clk`` pin, so the macro pins are clocked ahead of the registers that drive them, which saves
the hold buffers that their inputs would otherwise need. The specification asks for a lead of at
least 50 ps at FF, measured at the macro pins below the gates (*pileus-ROP specification*,
Clocks, resets and test).

A leaf buffer of the register trees drives at most 32 registers, within the tree builder's own
span, and no wire between two cells of a tree is longer than 60 um. In release 1.2's development
base a leaf of 46 B2 registers behind a long gated trunk ended 180 port registers more than the
45.45 ps allowed from the mean arrival, and the clock stage's placement estimate did not show it
(*pileus-ROP flow bring-up*, Clock tree). The port skew, the largest distance of a port
register's clock arrival from the mean, which the budgets count from, is therefore judged over
the sign-off's 9,810 port registers of ``clk`` twice before the sign-off: on the clock stage's
trial global route, priced from the extraction rules, with a stop above 25 ps, and on the
extraction of the detailed route, with a stop above 40 ps. In the table the insertion and the
macro branch are the clock stage's, with wires estimated from the placement, and the port skew
is that of the two stops. Neither stage measures ``ring_clk``'s port registers.

.. include:: generated/clock_tree.rst

In the routed layout the sign-off measured these mean arrivals at the registers in the
functional mode, and a port skew of 23.0 ps at SS, 23.7 ps at TT and 23.8 ps at FF against the 45.45 ps allowed.

.. include:: generated/clock_arrival.rst

Spare cells
===========

The layout carries groups of spare cells, so that a fix found after its base layers are fixed
can be made in the metal and via layers alone (*pileus-ROP specification*, Spare cells). Each
group stands on two abutting rows, about 2.5 um wide, and holds these cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Connection in the base layout
   * - ``NAND2xp5``, ``NOR2xp33``, ``INVx2``
     - 2 each
     - inputs on the group's tie net, output open
   * - ``AND2x2``, ``OR2x2``, ``AOI21xp5``, ``OAI21xp5``, ``XOR2xp5``
     - 1 each
     - inputs on the group's tie net, output open
   * - ``BUFx4``
     - 1
     - input on the group's tie net, output open
   * - ``HB2xp67`` (hold delay cell)
     - 1
     - input on the group's tie net, output open
   * - ``DFFHQNx1``
     - 1
     - D on the group's tie net, clock on a leaf of the ``clk`` register tree, output open
   * - ``TIELOx1``
     - 1
     - drives the group's tie net ``spare_<group>_low``

The cells of group *n* are named ``spare_<n>_<kind>``, for example ``spare_12_and2`` or
``spare_12_nand2_1``. There are 60 groups (900 cells): one in the middle of each of
the eight pin channels, and the rest on a 17 um lattice over the core and wherever a row site
was still farther from a group. The spare flop's clock is balanced with the other registers, so
a fix that takes it changes no clock net and no sink of the tree. The spare flops are on no scan
chain.

A cell is free while it keeps the connections that placement gave it: its inputs on the group's
tie net, the flop's clock on a clock net and its outputs driving nothing. On the base layout
every row site must have a group of free cells within 20 um, Manhattan to the group's farthest
cell. After a fix, the cells in use must be exactly those that the edit's log names, every cell
type with no cell spent must still have a free cell within 20 um of every row site, and the
reach of a spent type is reported. Releases 1.4 and 1.5 spend no spare cell. ``make check-spares``
measured the layout of run |run|:

.. list-table::
   :header-rows: 1

   * - Layout
     - Figure
     - Reach (um)
     - Limit
   * - ``rop``
     - farthest row site from a whole free group
     - 18.90, 0 of 1,132,986 row sites over
     - 20 um
   * - ``rop``
     - farthest row site from a free cell, by type
     - 17.66 to 18.50
     - reported

The final database keeps the ``dont_touch`` marks that the placement stage sets on every spare
gate and on each group's tie net. Releases 1.2 and 1.3 made the read fix on one spare AND2,
``spare_36_and2``, and read the ECO's final database back from its DEF, which carries no marks,
so that ECO's final session set them again.

Later fixes
-----------

A later fix on the spare cells is made on the final database of the signed-off layout, with an
edit file that moves pins between nets and connects spare cells, and nothing else. The flow that
made release 1.2's fix (``make eco-fix``, ``flow/eco_fix.mk`` and the configuration
``signoff/rop_eco.toml``) stays in the tree outside the build, and runs at commit 7704903. It
routes the changed nets alone, with every other net held as it is, requires that nothing else in
the DEF changed (*pileus-ROP flow bring-up*, Metal-only ECO), and signs the result off against
the base with no cell added, removed, moved or resized. Synthesis keeps the nets between the
units by name, and the tile control's ``quad_ok``, so an edit can find them in the layout under
their RTL names. The 27 broadcast nets of more than 16 pins (the engine's slot ownership, the
write masks and the resets) are not kept, and their names are not assured.

On the layout of release 1.4 that ECO missed setup at SS on three register-file read gates
behind the spare AND2 (-1.9 ps at sign-off, run r36), which a change in metal alone cannot
repair, so release 1.4 carries the fix in its RTL.

Integration rules
=================

The GPU's side is specified in *pileus-ROP integration*. The rules that the hand-off depends on
most are restated here.

- The L2 ends of the request and response links are reset with the slice's own ``rst_n``. A
  reset of the slice alone would leave L2 holding credits and load data for transfers that the
  slice has forgotten (Clocks and resets). The clock must run while ``rst_n`` is low.
- L2 returns a store beat's request credit only once the beat's data is visible to every L2
  client, since ``stat_flush_done`` counts on the credits (L2, and *pileus-ROP interfaces*,
  Request link).
- A FLUSH must come between draws on different surfaces, and after any other L2 client has
  written a tile that the slice may hold (Rasterizer).
- The supplies are fed from the GPU's bumps on the M9 straps, VDD and VSS each on a 40 um pitch
  with a 16 um pad, so that two straps of each rail lie under every pad wherever the field
  lands (Power, and *pileus-ROP specification*, Power grid). The drop of the GPU's own grid adds
  to the block's, so the GPU's share of the 3% budget must be agreed.
- To time the shift-mode SDC in OpenSTA with the kit's libraries, the clock gates need
  handling first. Each clock gate has two falling arcs from CLK to GCLK with a condition on ENA
  and SE, as well as the unconditional arc that carries the rising edge. With ``scan_en`` held
  at 1, OpenSTA turns off the unconditional arc, so the registers behind the gates get no clock.
  The view check reads a copy of the kit's sequential libraries with those two conditions
  removed; the delay tables are unchanged. Any OpenSTA session that times the shift mode needs
  the same copy.

Power and IR drop
=================

Power is taken on the bench's workload over its sustained window, with the register files at
what their Liberty view and the specification's added power give (*pileus-ROP specification*,
Power grid). The static IR drop is measured with ideal supplies at the feed points of the
sign-off's configuration, which ``scripts/bumps.py`` writes from the final layout. It lays each
rail's bumps on the pitch and pad given above, VDD a quarter pitch below and left of the die
centre and VSS half a pitch off VDD in both directions, and takes as feed points the M9 straps
under each pad where they cross the same net's M8 straps.

.. include:: generated/power.rst

The table is the sign-off's.

Sign-off
========

Run |run| signs off the layout as ``rop``, and the views come from it.

.. include:: generated/signoff.rst

.. include:: generated/slack.rst

.. include:: generated/figures.rst

Flow correlation
================

The flow's estimates are compared with the sign-off in the flow bring-up record (*pileus-ROP
flow bring-up*), which also explains the fit and the margins. The per-layer residuals of the
wire model's fit to the kit's extraction rules:

.. include:: generated/layer_rc_fit.rst

The worst setup slack of each stage, without its margin, against sign-off's:

.. include:: generated/stage_wns.rst

Each layer's resistance and capacitance on the global route from the layer values with the
correlation factors, against extraction of the routed layout, with a target of 5%. The global
routes themselves are timed from the extraction rules since release 1.3, and their clock
arrivals lie within 0.1 ps of extraction on average in run |run| (*pileus-ROP flow bring-up*,
Clock tree):

.. include:: generated/rc_correlation.rst

Known weaknesses and open items
===============================

The open items of the run's commit, each with its figure and reason (``signoff/pending``):

.. include:: generated/pending.rst

The list above is that of commit 4b32048, as the run read it. The commit that records run r42
brought ``signoff/pending`` up to date with r42's figures, and it holds the rows as they stand.

What the sign-off left out or estimated in the checks that bear on the views:

.. include:: generated/notes.rst

These are known as well:

- The register files have a typical view only. Their arcs are derated by 10% in place of 5%, and
  their setup and hold checks raised by 10%, so every path through them is an estimate, and so
  is their share of power and IR drop.
- The SPEF of the three corners carry the same parasitics, since one set of extraction rules
  serves every corner.
- The sign-off measures the IR drop for the centred bump landing alone. The last sweep over
  landing phases was the early analysis of run r05, on the placed design of commit 9f9af13 with
  the present 2 um straps, where the worst phase gave 2.558% on VDD. No sweep has been run on the
  routed layout (``make ir-early IR_SHIFT="X Y"`` moves the field on the placed design).
- The hand-off asks for both flow-correlation targets: every layer's global-route R and C within
  5% of extraction, and no endpoint that met its margin at global route failing at sign-off. The
  first is met only when the R/C table above shows no miss. In run r42 it misses 6 of 14
  figures, and a factor below 1, which five of them would need, is barred.
- The check of these views against the final database (``make check-views``)
  compares every port group of each corner's model against the flat block within 5 ps, and each
  mode's SDC at each corner against the sign-off's WNS within 2 ps. In runs r29 and r39 the
  models pass every port group and all 24 SDC slack items lie within 2 ps, where r24's single
  SDC for all corners missed 2 by 0.3 ps. In run r40 the functional SDC's hold WNS at SS lay
  2.23 ps below the sign-off's, since its input budgets counted from another register near the
  mean clock arrival. In run r42 the models pass every port group and all 24 SDC slack items lie
  within 2 ps.

  - The check compares the worst port of each group only. On the views rebuilt from r23's ECO
    layout, ``scan_in[0]`` was 6.7 ps off while the group showed 5.4 ps.
  - With the slew index moved, the models read slightly optimistic in setup, +1.7 ps per port at
    SS on those views. The view writer's new failure paths were not seen to fail.
  - The model cannot hold the reset pins' bound, because that bound ignores clock latency. They
    are compared as the least slack plus clock arrival over the registers they reach.
  - The shift-mode SDC is timed with the clock-gate copies that the integration rules describe.
  - The check compares obstructions by layer extent only, and the SPEF by net capacitance only,
    so it did not see the vias' resistance missing from the views up to r24.
  - The SDCs' reference registers can differ from the sign-off's, since many registers lie
    within a femtosecond of the mean arrival; their slack items lay up to 1.25 ps from the
    sign-off's in run r25 and up to 1.26 ps in run r28.
- The layout tool's extraction gives 9.4% more capacitance than the sign-off's on the same
  layout and rules (runs r25 and r28). The SPEF of the views no longer carry it, since OpenROAD
  extracts them, but the layout stages' timing and repair do.
- The README's list of known weaknesses holds the rest.

Rebuilding the views
====================

Every view is rebuilt from a checkout of the run's commit with the tools named in *Tools*
(Versions) and the installed ``signoff`` command. ``build/`` may be a link to a cache
folder.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it rebuilds
   * - ``make signoff``
     - every stage from an empty build folder, the views, the sign-off and the project's checks
   * - ``make synth place``
     - synthesis, floorplan, scan and placement
   * - ``make cts route eco finish``
     - clock tree, routing, the timing ECO, fillers, the final database, netlist and DEF
   * - ``make gds``
     - the GDS
   * - ``make views``
     - the LEF, the netlist, the Liberty and SPEF of each corner, the constraints of each mode
       and the scan DEF
   * - ``make docs-tables RUN=name``
     - these tables, from the build folder of the named run (``COMMIT=`` when the build is not
       of the checkout's HEAD)
