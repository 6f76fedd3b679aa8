==========================
pileus-ROP specification
==========================

pileus-ROP is the fragment back end of one GPU slice. Every clock it takes one 2x2 quad from
shader export, applies the depth texel, the alpha compare and fog, tests depth and stencil
against an on-chip tile buffer, blends with the fixed-function alpha blend and writes the result
back. The tile buffer holds two 32x32-pixel tiles: the pipeline renders into one while a
transfer engine stores the other to L2 and loads the next tile into it. Configuration arrives
over a slow register ring.
The GPU carries 16 slices, 64 pixels per clock in all, so every square micron of this block is
paid 16 times.

The block is one flat hard macro, level ``rop``, on ASAP7 at 1.1 GHz. What is seen at its ports
and registers is specified in *pileus-ROP interfaces*. This page explains how the block is
built and why, and derives its sizes and margins.

Pipeline
========

Each stage holds a whole quad (``LANES = 4``) or one quad row (``LANES = 2``).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - IN
     - Input register and two-entry skid buffer. ``quad_ready`` comes from a flop and is computed
       from the skid occupancy. A quad or command of a bank that is not COMMITTED waits here.
   * - F1
     - Depth texel (replace or clamped offset), both alpha compares and their combination, the
       range factor interpolation across x.
   * - F2, F3
     - Eye distance, ``z[23:8]`` times the range factor, split over two stages.
   * - F4, F5
     - Curve argument, distance times fog density, over two stages.
   * - F6, F7
     - Square of the argument for the exp-squared curve, over two stages.
   * - F8
     - Base-2 table lookup, linear interpolation and the integer shift.
   * - F9
     - Blend of the fog color into R, G and B.
   * - RD
     - Hazard check against the five quads in flight, tile and slot check, and the read address
       to the render slot's macros.
   * - M1
     - Macro read. The read data is registered at the end of the stage.
   * - ZT
     - Depth and stencil tests, early or late kill with the alpha result, and ``src - dst`` for
       the blend.
   * - B1
     - Blend multiply, partial products.
   * - B2
     - Blend final add and rounding, packing of the write words and masks.
   * - WR
     - The write register drives the macro write pins.

The macros capture the read address at the end of RD and the write at the end of WR, five clocks
later, so the tile loop takes five of the six cycles that the requirements allow. We keep the
sixth in reserve for the blend in case placed timing needs it.

Hazard tracker
--------------

The tracker holds the slot and quad position (``qx[3:0]``, ``qy[3:0]``) of the quads in M1, ZT,
B1, B2 and WR. The quad in RD is compared with all five entries. The WR entry counts because
its write lands at the same edge as the read of RD, and the macro gives an unknown word when
one address is read and written in one cycle. A match holds RD and the front end for that cycle,
and the stages after RD never stall. With ``LANES = 2`` the key gains the row bit, so the second
row of a quad never waits for the first.

The stall is the critical control path of the block. It runs from the registered addresses
through five 9-bit compares and an OR to one clock-gate enable for each front-end stage and lane
group, about 100 loads, and never to data flops directly. The skid buffer keeps accepting while
it has room because ``quad_ready`` was promised a cycle earlier: its writes follow
``quad_valid`` and ``quad_ready`` alone and only its read side is held.

We put the front end ahead of the loop on purpose. Fog takes nine stages, and placing it after
RD would widen the hazard window to fifteen quads.

Front-end arithmetic
--------------------

A 16x16 multiply takes 900 to 970 ps at SS, more than a stage, so each one is split over two
stages: the first forms the partial products of the low and high bytes of one operand, the
second adds them. Fog has three such multiplies in a row (distance, argument, square), which is
why the front end has nine stages. The other multiplies are narrow (17x8 for the range
interpolation, 17x6 for the table interpolation, 9x16 for the fog blend) and fit one stage each.

Tile buffer
===========

Each slot holds one tile in four color macros (C0 to C3) and four depth/stencil macros (Z0 to
Z3). Every macro is a ``fakeregfile_128x64``, a 1R1W register file of 128 words by 64 bits, behind
the wrapper ``rop_sram_128x64``. A word holds the two pixels of one quad row, so a quad reads and
writes two color and two depth words, in four different macros, at one address. The 16 macros
hold 128 Kb.

Each macro port has a two-way mux between the pipeline and the transfer engine. A slot belongs
to the engine while a job runs on it, and the engine starts a job on a slot only when it is not
the render slot and no pipeline write to it is outstanding, so no port is ever claimed by both.

Slots and the pending command
-----------------------------

Each slot has a tile tag, a state (EMPTY, BUSY while the engine fills it, READY), a dirty bit and
a rendered bit. The render slot is the one that the pipeline reads. A quad at RD whose tile sits
in the other slot and is READY swaps the slots in that cycle, without waiting. The old render
slot may still receive up to five writes, and the engine waits for them before it touches it.

One tile command can wait in the pending place. Its job starts on a slot that is EMPTY, or that
was rendered into and swapped out. It does not evict a tile that was loaded and not yet rendered,
because the rasterizer sends OPEN one tile ahead and the next quads will use that tile. When the
read stage is itself held behind the pending place, the job starts anyway on the slot that is
not being rendered, so no stream can deadlock. Example: the stream OPEN A, OPEN B, quads of A,
OPEN C, quads of B loads A and B into the two slots, parks C in the pending place, and starts
C's job on A's slot as soon as the first quad of B has swapped B in.

Transfer engine
---------------

The engine runs one job at a time. A job on a dirty slot first stores it, reading one beat
(four words) per clock from the color macros and then the depth macros. A load writes one beat
per clock into the same slot, only behind the store's read pointer, so store and load overlap.
A clear writes the bank's clear values the same way. The engine copies the surface address and
clear values of the bank when it accepts the command, so a later bank write cannot reach a
running transfer.

A plain OPEN can take the pending place while it is still in IN, ten clocks before it reaches
RD, when the place is empty, its tile is held nowhere and no other tile command is in F1 to RD.
Tile commands then still take effect in stream order, and the OPEN passes RD as a no-op. Its load
is offered to the engine in the same clock. The load of a pending OPEN is requested as soon as its
tile is held nowhere and not being stored, ahead of the store beats of the slot that it will
reuse. Its data waits in L2 and in the eight-entry response buffer, held back by the response
credits, until the store has passed. A tile change then costs the store time of about 256
clocks, which overlaps the next tile's rendering, plus a handover of a few clocks. A load of the
tile that is being stored is requested after its last store beat, so it always sees the stored
data.

Requests pass a choice stage, the macro read, the read data and the link register. A load needs
no macro read, so a load at the read stage takes the link ahead of the store beat at the data
stage, and that beat waits a clock on the macro outputs, which no read disturbs while a load
holds the read stage. We allow this only while the job's store runs. An early load is never of
the tile being stored, so no load passes a beat of its own tile. A load beat can be written into
the slot in the clock in which it arrives. It still lands in its buffer entry, and the write
reads it from there in the next clock.

Sustained rate
--------------

With two slots, each tile visit moves one tile out and one in, 256 beats each way at one beat
per clock. With one layer per tile visit (256 quads) the pipeline renders for 256 clocks while
the engine stores the previous tile and loads the next, so the rate is bound by the handover
cost only, about 256 / (256 + handover). With two layers (512 quads) the engine has twice the
time it needs. The goal is 95% of the peak quad rate for both, with OPEN one tile ahead and an
L2 latency of 32 clocks.

The one-layer case is the hard one. With OPEN one tile ahead, the OPEN of tile n+2 reaches IN
just after the last quad of tile n. Its tile's first quad reaches RD 268 clocks later, after the
256 quads of tile n+1, the OPEN of tile n+3 and the ten stages from IN to RD. In that time the
load request must reach L2, the first beat comes back 32 clocks later, the 256 beats take a clock
each, and the slot turns READY after the last write. Before the changes below this chain took
294 clocks: one to take the OPEN into the pending place, three in the request pipeline, the 32 of
L2, 255 more beats, two to write the last beat and one to turn READY. The store of tile n was
never in the way, because the first load beat arrived about 17 clocks after the store had begun.

A tile that waits for its load holds the words behind it, so the OPEN of the tile after next
gets the same lead back. The waits of two visits in a row therefore add up to the 26 clocks that
the chain overruns. They settled at 21 and 5 in turn, 5 being what the store costs a visit on
its own, so a long stream lost 13 clocks a visit and ran at 94.9% of peak.

Three changes take three clocks out of the chain, each described above: the load of an OPEN
taken at IN is issued in that clock, a load passes the store beat ahead of it, and a beat is
written in the clock it arrives. The chain is now 291 clocks, the waits settle at 18 and 5, and
the rate is 95.4%. With two lanes a visit takes 512 clocks and the load is hidden either way.

.. list-table::
   :header-rows: 1

   * - Handover
     - One layer, 4 lanes
     - Two layers, 4 lanes
     - One layer, 2 lanes
   * - OPEN taken at RD
     - 93.25%
     - 99.80%
     - 99.80%
   * - OPEN taken at IN, load issued a clock later
     - 94.92%
     - 99.80%
     - 99.80%
   * - Load issued in the clock the OPEN is taken
     - 95.09%
     - 99.80%
     - 99.80%
   * - and each beat written in the clock it arrives
     - 95.26%
     - 99.80%
     - 99.80%
   * - and the load passes the store beat (built)
     - 95.43%
     - 99.80%
     - 99.80%

The figures come from the clock-level model of the handover (``model/handover_rate.py``) over
60 visits with the first load beat 32 clocks after the request, in the bench's window. Given a
bench case and the bench's log, the model runs that case and compares its tile stall and rate.
On one-layer cases of 8 and 60 visits and on the workload case it gave the bench's figures
exactly, visit by visit, for the handover before these changes and after each of them with four
lanes, and before and after them with two. Over 200 visits the built handover gives 95.37%. The order of the quads in a tile
does not enter, and the bench's one-layer run, which renders its tiles shuffled and then in
raster order, gives the same rate for both.

What is left of the chain is the latency of L2, the 256 beats and one register at each end, so
with OPEN one tile ahead the rate cannot go much higher. Turning a slot READY in the clock of its
last write would give 95.6% by the model, but a quad that reads the last word written (qy 15 and
qx 14 or 15 in the tile) would have to wait one clock more, and tile control does not see that
address today. An OPEN of tile n+2 that comes at least 16 quads before the last quad of tile n
hides the latency and gives 97.8%, where the store's own 5 clocks a visit remain. That would
change the integration rule for the rasterizer. Rendering into a tile while it loads was rejected
earlier, because the load shares the slot's write ports with WR, which never stalls.

Configuration
=============

The ring node runs on ``ring_clk``. It keeps a ring-side copy of every register for read-back
and passes each accepted write into an asynchronous FIFO of four entries with Gray-coded pointers
and two-flop synchronizers. The ``clk`` side applies the writes to two configuration banks in
order. Each quad and command names its bank, and the bank states WRITABLE, COMMITTED and DRAINING
keep every draw on its own state: writes wait while a bank is in use, quads wait until the
bank's COMMIT has been applied, and a bank is released once its END_DRAW has passed WR. An
END_DRAW that enters F1 closes its bank to later quads at once, so a quad of the next draw that
follows in the next clock waits for the next COMMIT instead of running with the old state.

Clocks, resets and test
=======================

``clk`` runs at 909 ps and ``ring_clk`` at 4 ns, asynchronous to each other. The crossings are
the ring FIFO (Gray pointers into each side's synchronizers, data words read only once the
synchronized pointer shows them), the Gray-coded COMMIT counts that the ring side reads as
COMMITS, with the bit that hides them while ``rst_n`` clears them, and the resets.

Every functional flop is a scan flop with a synchronous reset. ASAP7 has no scan flop with an
asynchronous reset, so each reset pin drives a two-flop synchronizer of its own domain behind
the wrapper ``rop_reset_sync``, and the synchronized reset acts on every register through its D
input. Assertion is synchronized as well as release, two clocks late, so the raw pin reaches
nothing but the synchronizer and the clock must run during reset. An asynchronous assertion
would reach every clock-gate enable and register input through the synchronizer's clear, a
crossing with no synchronizer of its own. In test mode the synchronizer is bypassed so that scan
controls the reset.

The ring FIFO's two sides are reset from the AND of both reset pins, so either reset empties the
FIFO on both sides. Since each synchronizer samples the assertion too, a ``rst_n`` pulse of the
minimum four ``clk`` cycles (3.6 ns) can fall between two ``ring_clk`` edges, and the write side
alone would miss it. The ``clk`` side therefore holds the FIFO's reset on to the ``ring_clk`` side
until it has counted four ``ring_clk`` edges after its own reset ended. The ``ring_clk`` side
changes a bit at every edge outside its pin reset, and the ``clk`` side counts the changes that
its synchronizer shows. The count is cleared by every reset and takes no answer that an earlier
reset may have left, so a second pulse soon after a first is held like any other. The hold's
synchronizer holds it by the third counted edge, the fourth clears the write pointer, and the
write side stays in reset until the hold's fall reaches it. The read side then never runs
against a write pointer that was not cleared after its own reset, and the write side is released
only after the read side, with both pointers at zero. The hold costs up to ten ``ring_clk``
cycles after the last rise of either pin before the node takes writes again.

After ``ring_rst_n`` alone the command processor must resend what the FIFO lost, but the reset
also clears FIFO_LEVEL, so it cannot tell a COMMIT that was applied from one lost in the FIFO. The
banks therefore count their applied COMMITs, three bits each, and the ring side reads the counts
through a Gray-coded synchronizer that ``ring_rst_n`` does not clear (register COMMITS). At most
four acknowledged COMMITs can be lost, so the command processor finds the last applied one from
the counts and resends every write after it, and each draw's COMMIT is applied exactly once.
Between resets each count moves one bit of its Gray code per step, but ``rst_n`` takes it to 0
in one step that can move two or three bits, and a ``ring_clk`` edge between their arrivals
would read a count that the bank never had. A bit beside the counts therefore makes the node
read 0 from the ``clk`` edge at which the reset is first seen, the counts are cleared two edges
later, and the bit falls two edges after the last clear. Each crossing path is bounded to one
``clk`` period, so the bit's rise reaches the synchronizer ahead of the clear and its fall after
it. The read pointer's clear can likewise reach the write side's synchronizer before the write
side's own reset, and FIFO_LEVEL reads 0 while the write side is in reset.

Full scan uses eight chains of about equal length. The ``ring_clk`` flops sit at the end of chain
7 behind a lockup latch. In ``shift`` both clocks run at 10 ns with the same phase, ``scan_en``
and ``scan_mode`` are 1, and every clock gate passes the clock through its test enable. Clock
gates are the ASAP7 ICG cells behind the wrapper ``rop_clock_gate``.

The 32 macro clock pins are clocked at least 50 ps ahead of the registers that drive them at FF,
about 85 ps at SS. The macro inputs need 55 ps of hold at every corner (the typical-only view
derated by 10%), and without the lead their 2,304 inputs would take several hold buffers each.
The paths into the macros use about 420 ps of the cycle and can give up the lead, and the read
path gains it.

Register-file clock gating
--------------------------

Each macro clock pin has a gate of its own inside ``rop_sram_128x64``: ``rclk`` runs in the
clocks in which the macro is read and ``wclk`` in those in which it is written. A gate's enable is
its port's enable, taken as it is. The pipeline's read enable must stay combinational from RD,
because a slot can turn READY and serve the quad waiting at RD in the same clock, and a decode
one clock earlier would leave the gate closed and give ZT stale data. A read port whose clock
stops keeps its last read word, as it does with ``ren`` low, so the function is unchanged.
Write enables could be decoded a clock earlier and registered beside the gates, since nothing
stalls them, but their paths have room (below), so they are not.

The pipeline reads a slot only for a quad whose tile that slot holds with READY set, whether it
is the render slot or the one that the quad swaps in. This holds from release 1.2, whose RTL
takes the read enable as ``rd_needs_tile`` and not ``rd_tile_wait``. A quad that waits at RD for
its tile therefore reads nothing, where release 1.1 read slot 0's macros of its column pair in
every clock of the wait. The read in the first clock of READY stays. The hazard stall is kept out
of the enable. A quad held by it reads its own tile again, which is harmless, and the stall, the
critical control path, cannot give up the time by which the read gates' clock leads the
registers (below). Releases 1.2 and 1.3 made this change in metal, on spare cells of the release
1.1 layout, and from release 1.4 it is part of the RTL.

A macro pin is 25 fF. An ICGx1 drives it with about 190 ps of slew at TT against the 60 ps
allowed, so the macro gates take ICGx5 through the wrapper's drive option (technology set-up,
clock gates). Their test enable is ``scan_mode``, which is constant in both modes, so every macro
clock runs in shift and no ``scan_en`` path reaches a macro gate at speed.

The gates stand in their macro pair's pin channel beside the pins that they drive, and their
clock pins are the ends of the macro branch of the ``clk`` tree. The lead is measured at the
macro pins, below the gates, and the delay stages ahead of the register tree absorb the gate's
delay. A gate's own clock input therefore leads the launching registers by the lead plus the
gate's delay, about 140 ps at SS, and its enable must meet the ICG's 63 ps of setup before that.
The read enables still had 332 ps of slack at placement with ideal clocks, so they fit.

Each enabled port edge is checked in every bench run. An assertion in ``rop_tile_buffer`` ties
each port's enable to its gate's enable, and ``make check-gating`` watches the gated clock nets
themselves, counts each pin's duty and counts the reads in the clock in which their slot turns
READY. From release 1.2 an assertion in ``rop`` holds that a slot that the pipeline owns is read
only while it holds the quad's tile READY. ``make check-gating`` runs on the RTL and on a copy
with release 1.1's read rule, and counts the reads that break this rule (idle reads). It fails on
any idle read of the RTL, and on any change of a run's clocks or of its reads in the first clock
of READY that served a quad.

Budgets
=======

At SS with 5% OCV on cells and wires and 30 ps of setup uncertainty, a 909 ps cycle leaves about
745 ps for logic: an LVT scan flop takes 63 ps from clock to output and 24 ps of setup, and the
derates take about 45 ps of a full path. The macro read takes 218 ps, 240 ps derated, before the
wire to the M1 register.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells, 4 lanes
   * - Input and skid
     - 1,500
   * - Front end (alpha, depth texel, fog)
     - 22,000
   * - Configuration (ring node, FIFO, two banks)
     - 5,000
   * - Hazard tracker and tile control
     - 2,000
   * - Read-modify-write (depth, stencil, blend)
     - 10,000
   * - L2 links and transfer engine
     - 4,000
   * - Tile buffer muxes and wrappers
     - 3,500
   * - Tree, repair and hold buffers
     - 8,000
   * - Total
     - about 56,000

The first synthesis counts cells by unit, and ``LANES`` is then set to the value nearest 50,000
placed cells, with 4 kept on a tie within 10%. Three lanes are not built, because a quad row is
one macro word. The trial synthesis gave 44,721 cells at four lanes and 30,127 at two, and the
four-lane netlist placed as 50,022 instances with scan and taps before the tree (run records r01
and r02), so ``LANES`` is 4.

Floorplan
=========

The core is a rectangle of 1.5:1, sized at 56% starting utilization from the synthesized cell
area and the macro area of 16 x 8.36 x 33.6 = 4,494 um2. With the planned 6,500 um2 of cells
that gives about 19,600 um2, or 171 x 114 um. The outline is fixed at RTL freeze.

RTL freeze
----------

The RTL is frozen with this outline. Synthesis gives 7,677 um2 of cells counted as scan flops,
so cells and macros take 12,171 um2, and at 56% the core needs 21,734 um2. At 1.5:1 that is
180.6 x 120.4 um, which rounds up to whole sites and to rows in multiples of eight (so that both
macro rows sit on the M4 track grid) as 181.44 x 120.96 um, 21,947 um2. A margin of 2.16 um on
every side gives the die of 185.76 x 125.28 um, 23,272 um2. Taps bring the starting utilization
to 56.0%. After the freeze an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

Quads enter at the west edge and tiles leave at the east edge, and the ring, clock, reset and
scan pins are on the north edge. Slot 0 is a row of eight macros flush with the north core edge
and slot 1 a row flush with the south edge, in the order C0, C1, Z0, Z1, C2, C3, Z2, Z3 from west
to east. Within a row the macros stand in face-to-face pairs (MY on the left, R0 on the right),
so each pair shares one pin channel of about 10 um for its port muxes and read registers. The
read-modify-write datapath runs in the band between the rows, the L2 link registers sit at the
east edge, and the input register, front end and configuration fill the west third.

Signals use M1 to M7. The supplies own M8 and M9.

Spare cells
===========

The block is placed 16 times in the GPU, so a fix found after its base layers are fixed has to be
made in the metal and via layers alone. From release 1.2 the layout carries groups of spare
cells for such fixes, and synthesis keeps the nets between the units by name.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count in a group
   * - NAND2xp5, NOR2xp33, INVx2
     - 2 each
   * - AND2x2, OR2x2, AOI21xp5, OAI21xp5, XOR2xp5
     - 1 each
   * - BUFx4
     - 1
   * - HB2xp67 (hold delay cell)
     - 1
   * - DFFHQNx1
     - 1
   * - TIELOx1, for the group's inputs
     - 1

A group stands on two abutting rows, about 2.5 um wide. Every row site must have a whole group
within 20 um (Manhattan distance to the group's farthest cell). The placement stage puts a
group in the middle of each of the eight pin channels, then one near each point of a
checkerboard lattice of 17 um pitch over the core, and then one more wherever a row site would
still lie over 19 um from a group. Each goes to the nearest free place on two rows, clear of the
taps and of the pin-channel rows beside the macro clock pins, where the register-file clock
gates go. The groups are placed as fixed cells before the routability-driven placement, so that
placement sees them. ``make check-spares`` measures the reach over every row site of the final
layout and fails above 20 um. It counts a cell only while it is free, with the connections that
placement gave it. After a fix, every cell type with no cell spent must still have a free cell
within 20 um of every row site, and the reach of a spent type is reported.

The gates are ``dont_touch``, with their inputs on the group's tie cell (net
``spare_<group>_low``) and their outputs open. The spare flop's D is tied too, but its clock is
on the ``clk`` root, so the tree builder gives it a leaf like any other register. A fix that uses the flop then changes no clock net and no sink of
the tree, and its clock arrival is already balanced. Tying the clock instead would save the
flops' clock power, well under 1 mW for all of them, but a fix would have to join the flop to a
leaf buffer, which moves that leaf's arrival against the few picoseconds of hold margin. Tied
clocks also leave 60 unclocked registers, which the constraint check of every layout stage and
the sign-off's ``constrained`` check refuse (tried on a development layout of release 1.2). The
spare flops are left free of ``dont_touch``, because the tree builder stops on a ``dont_touch``
flop, and they stay off the scan chains, because their D is constant.

Synthesis keeps the nets of the top level, which only wires the units together, and the tile
control's ``quad_ok``. A kept net has a driver of its own and gets no buffers in synthesis. The
broadcast nets of more than 16 pins (the engine's slot ownership, the write masks and the
resets, 27 nets) are left to synthesis, because unbuffered they put the clock out of its reach,
and synthesis then relaxes every path. The kept nets cost 2,899 cells after synthesis, 47,562
against 44,663 in release 1.1 (the sign-off's count, runs r23 and r20). The base of release 1.2
meets setup at SS with 28.6 ps to spare, against 35.0 ps in release 1.1, and hold at FF with
4.4 ps against 3.0 ps (run r23).

Power grid
==========

The grid has M1 and M2 rails, M5 straps over each macro at a 1.08 um pitch to reach its M4
supply pins, and M7 straps over the macro rows at half the logic pitch. M6 keeps the logic pitch
over the macro rows with 0.16 um straps, because M6 is the one horizontal signal layer that
crosses a row, and finer M6 straps left single gcells at the pin edges one track over (run
r08). M8 and M9 carry 2 um straps on an 8 um pitch, on which the GPU's bumps land, VDD and VSS
each on a 40 um pitch with a 16 um pad area, so that two straps of each rail lie under every pad
wherever the bump field falls.

Each macro adds 2.5 mW to its Liberty power in the specification's IR budget. The Liberty view
alone charges 1.345 pJ on every edge of ``rclk`` and ``wclk``. Ungated, as up to release 1.0.1,
a macro drew about 8.6 mW in all, about 12 mA per rail, far more than the 3.6 mA that the first
plan assumed (run r05). Static IR drop is held to 3% per rail, and the sign-off measures it with
the bumps as feed points.

Power
=====

Release 1.0.1 drew 169.6 mW on the workload at TT, 137.3 mW of it in the register files (run
r18). Of those 137.3 mW, 40 mW are the 16 x 2.5 mW that the sign-off adds, and the 32 clock pins
take 32 x 2 x 1.345 pJ x 1.1 GHz = 94.7 mW. The other 2.6 mW are the macros' data pins and
leakage.

With each pin gated by its own enable, the clock pins draw 94.7 mW times their mean duty. Our
first estimate took each read and write pin of the render slot to run on about half the clocks
and the engine's slot on about a quarter, which gave about 36 mW at the clock pins, 78 mW in the
register files and 110 mW for the block. The duty measured on the workload run, over the
window from its first to its last accepted word that the sign-off's power check also uses
(45.0 to 2,743.8 ns, 2,970 clocks), is lower:

.. list-table::
   :header-rows: 1

   * - Macros
     - Read duty
     - Write duty
   * - Slot 0 (C0, C1, Z0, Z1)
     - 34.3%
     - 38.6%
   * - Slot 0 (C2, C3, Z2, Z3)
     - 34.3%
     - 38.5%
   * - Slot 1 (all eight)
     - 21.6%
     - 25.9%
   * - Mean of the 32 pins
     - 27.9%
     - 32.2%

The mean over all 32 pins is 30.1% (``make check-gating``), so the clock pins should draw
94.7 x 0.301 = 28.5 mW, the register files 40 + 28.5 + 2.6 = 71.1 mW and the block
169.6 - 94.7 + 28.5 = 103.4 mW. The 32 gates and their clock wires add well under 1 mW. The
targets of release 1.1 are at most 90 mW in the register files and 125 mW for the block, on the
same run at TT.

Release 1.2 leaves these figures as they are. No quad of the workload run waits at RD for its
tile, and ``make check-gating`` on the patched RTL gives the same duty and counts no idle read
in that run. The idle reads of release 1.1 lie in the other bench runs, 13,600 clocks over the
twelve runs and 3,498 in ``blend`` alone, each on the four read pins of one column pair. Over all
twelve runs the read pins take 167,192 edges on the patched RTL against 221,592 on release 1.1.

Wire estimates
==============

Placement and the clock tree estimate wires with the kit's extraction rules, fitted per layer at
the planned track use (``tech/settings.toml``). The global route misses wire that the detailed
router adds: the pin access on M2, and vertical wire that moves to M5 over the macro rows. The
estimates on global routes therefore raise the fit of M2, M3 (capacitance) and M5 by factors of
1.04 to 1.29, each the mean of what two routed layouts of this block needed to match extraction.
No factor is below one, so the estimate is never less pessimistic than the rules. M6 and M7 still
read high at global route, because it lifts wire to the low-resistance layers that the router
keeps on M4 and M5 (run records r09 and r11).
