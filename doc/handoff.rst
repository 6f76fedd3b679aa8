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

From release 1.2 the views are those of the layout after the metal-only ECO (``rop_eco``,
below), whose base layers, pins, outline and clock tree are those of the base layout (``rop``).
All views are written from that layout's final database by ``make views``, one layout
session for each corner in the functional mode (``func``) and one at SS in the scan shift mode
(``shift``). Each session loads that corner's Liberty alone and reads the mode's constraints
without their ``set_driving_cell`` lines, which go back into the written SDC. The layout tool
writes the timing model with an ideal ramp at each input, and its timer adds the slew that the
port's wire gives a step to the ramp's slew in full, where a port driven by a cell, as the
sign-off times it, gets about the root of the sum of their squares. The views stage therefore
moves the slew index of each input's setup and hold tables so that the first cell sees the slew
of that root. Without this, ``scan_in``, whose wires are the longest of the inputs, read 5.4 ps
less setup slack and 4.6 ps more hold slack than the flat block at SS in the view check of run
r23. The timing models take the inputs of a gate one at a time, as the sign-off's timer
and every layout stage do. The layout tool's timer by default treats inputs on the same net as
switching together, and in run r17 that made the SS model's ``quad_ready`` hold 6.2 ps shorter
than the flat block (a gate with two inputs on one net). It takes the clocks as propagated through the built tree, extracts the parasitics
from the kit's extraction rules and writes the SPEF and the constraints. The
functional sessions write the Liberty timing model of the block at their corner, and the SS
session also writes the abstract LEF and the netlist without fillers and taps. The GDS is the
ECO layout's final DEF streamed with the kit's cell layouts, and the register files stay empty
cells in it, because the kit has no layout for them.

.. include:: generated/views.rst

The digests let a receiver check that its files are those of the run.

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
the hold buffers that their inputs would otherwise need. A leaf buffer of the register trees
takes sinks within 15 um, since a wider leaf of the B2 registers put 180 port registers more
than the 45.45 ps allowed from the mean arrival (*r23: release run 1.2*, Port skew). The
specification asks for a lead of at least 50 ps at FF, measured at the macro pins below the
gates (*pileus-ROP specification*, Clocks, resets and test). The table is the clock-tree stage's
report, with wires estimated from the placement. The port-register skew is the largest distance
of a port register's clock arrival from the mean, which the budgets count from. The stage counts
the port registers without those that ``scan_en`` reaches, 3,065 of them, while the sign-off's
functional mode counts 9,810.

.. include:: generated/clock_tree.rst

In the routed layout the sign-off measured these mean arrivals at the registers in the
functional mode.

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
was still farther from a group. Every row site must have a whole group within 20 um, Manhattan
to the group's farthest cell, and ``make check-spares`` measured 18.90 um on the hand-off
layout of run |run|. The spare flop's clock is balanced with the other registers, so a fix that
takes it changes no clock net and no sink of the tree. The spare flops are on no scan chain.

Release 1.2 spent one cell, ``spare_36_and2``, which now drives ``pipe_ren``. Group 36 still
counts as whole in ``make check-spares``, which reads which cells are present and not which are
free. A fix finds a free gate by its connections (inputs on the tie net, output open), as the ECO
stage does. The final database of the ECO layout is read back from its DEF, which carries no
``dont_touch`` marks, so its spare gates are not marked.

Later fixes
-----------

A fix is made with ``make eco-fix`` on the final database of the signed-off layout, with an edit
file that moves pins between nets and connects spare cells, and nothing else (``ECO_FIX_EDIT``).
Synthesis keeps the nets between the units by name, and the tile control's ``quad_ok``, so the
edit can find them in the layout under their RTL names. The 27 broadcast nets of more than 16 pins
(the engine's slot ownership, the write masks and the resets) are not kept, and their names are
not assured. The stage routes the changed nets alone, with every other net held as it is, and
requires that nothing else in the DEF changed (*pileus-ROP flow bring-up*, Metal-only ECO).

The sign-off of the result compares it with the base's final DEF. Release 1.2's configuration
``rop_eco`` keeps these unchanged:

.. list-table::
   :header-rows: 1

   * - Kept
     - What it holds
   * - ``base_layers``
     - the same cells in the same places, fill included
   * - ``ports``
     - the block's ports
   * - ``pins``, ``pin_order``
     - the pin shapes, and the edge and order of the pins
   * - ``outline``
     - the die and core outline
   * - ``clock_tree``
     - the cells, places and sinks of the clock trees

Its goals allow no cell added, removed, moved or resized, and exactly the nets whose wiring the
fix changes. For release 1.2 these are 4 nets: ``pipe_ren``, ``rd_needs_tile``,
``u_tiles.u_ctrl.quad_ok`` and ``spare_36_low``. The old driver of ``pipe_ren`` stays in place
on a new net, ``eco_pipe_ren_spent``, which holds its output alone and no wire. The result is
timed at every mode and corner, FF first, and the views are written from it.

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

The table is the base's sign-off. The ECO layout's sign-off in the same run gave the same IR
drop, and the same power to within 0.001 mW.

Sign-off
========

Run |run| signs off both layouts. The tables of this section are the base's (``rop``), which the
table generator reads. The ECO layout that the views come from was signed off as ``rop_eco`` on
the patched RTL and ended in SIGNOFF PASS with 29 checks, the ``frozen`` check and the ECO's
goals among them, and in SIGNOFF PASS with 30 checks with ``--release``. Its worst setup and
hold slack lie within 0.4 ps of the base's at every mode and corner (*r23: release run 1.2*).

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

The global-route estimate of each layer's resistance and capacitance against extraction of the
routed layout, with a target of 5%:

.. include:: generated/rc_correlation.rst

Known weaknesses and open items
===============================

The open items of the run's commit, each with its figure and reason (``signoff/pending``):

.. include:: generated/pending.rst

Two items were listed after the run, from its figures: the block power of 104.05 mW on the
workload at TT against release 1.2's target of 103.9 mW, and the view check's ``scan_in`` miss
described below. ``signoff/pending`` holds them with their reasons, and the R/C row there carries
the figures of run |run|.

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
  first is met only when the R/C table above shows no miss. The estimate reads high on M6 and M7,
  where the global router lifts wire that the detailed router keeps on M2, M4 and M5, and the
  correlation factors were fitted to two routes of the r11 placement. On the placement of run
  r23 they miss 4 of 14 figures (M2 C -10.1%, M6 R +20.5%, M6 C +20.5%, M7 R +15.7%), so this
  target is not met.
- The check of these views against the final database of the ECO layout (``make check-views``)
  fails in run r23 on one port group of two models. It compares every port group of each
  corner's model against the flat block within 5 ps, and each mode's SDC against the sign-off's
  WNS within 2 ps. The ``scan_in`` setup of the SS model is 5.4 ps below the flat block's
  (280.7 against 286.1 ps), and of the TT model 5.0 ps below (356.8 against 361.9 ps), so the
  models are pessimistic there. Every other group lies within 5 ps, and the SDCs within 0.7 ps
  (*r23: release run 1.2*, Project checks).

  - The model cannot hold the reset pins' bound, because that bound ignores clock latency. They
    are compared as the least slack plus clock arrival over the registers they reach, and land
    within 3.7 ps.
  - The shift-mode SDC is timed with the clock-gate copies that the integration rules describe.
  - The check compares obstructions by layer extent only, and the SPEF by net capacitance only.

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
     - the GDS of the base
   * - ``make eco-rtl eco-synth``
     - the patched copy of the RTL and its synthesized netlist, which the ECO's sign-off compares
       against
   * - ``make eco-fix``
     - the metal-only ECO on the base's final database, with its DEF, database, netlist,
       parasitics and GDS, and the timing of both layouts
   * - ``make views``
     - from the ECO's layout: the LEF, the netlist, the Liberty and SPEF of each corner and the
       constraints of each mode
   * - ``make docs-tables RUN=name``
     - these tables, from the build folder of the named run (``COMMIT=`` when the build is not
       of the checkout's HEAD)
