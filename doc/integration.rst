========================
pileus-ROP integration
========================

The slice is one flat hard macro, ``rop``, placed 16 times in the GPU. This page lists what the
GPU must provide around it. The ports and their behaviour are specified in *pileus-ROP
interfaces*.

Clocks and resets
=================

``clk`` (909 ps) and ``ring_clk`` (4 ns) come from unrelated sources. ``rst_n`` and ``ring_rst_n``
may be asserted at any time and independently. Each is taken through two flops of its own
clock, so the clock must run while the pin is low, and the pin must stay low for at least four
cycles of its own clock. The slice acts on the reset from the second edge after the pin falls to
the second edge after it rises.

The L2 ends of the request and response links must be reset with the same ``rst_n`` as the
slice. A reset of the slice alone would leave L2 holding credits or load data for transfers that
the slice has forgotten, and stale beats would land as the next load.

Rasterizer
==========

- Quads and commands arrive in order on the quad input. ``quad_ready`` may fall with a word
  offered, and the word must then be held until it is taken.
- END_DRAW must be sent to every slice at the end of each draw, because a draw may have no quads
  in some slices, and each slice releases the draw's bank only on its END_DRAW.
- OPEN should be sent one tile ahead: OPEN A, OPEN B, quads of A, OPEN C, quads of B and so on.
  The sustained rate of the specification holds only for such a stream. OPEN is a hint and the
  slice stays correct without it.
- FLUSH must come between draws that use different surfaces, and after any other L2 client has
  written a tile that the slice may hold. A FLUSH stores a dirty held tile over whatever another
  L2 client wrote to it, so another client may write a tile only after the FLUSH that ends the
  slice's use of it. ``stat_flush_done`` pulses once every stored beat is visible in L2.
- The status outputs ``stat_stall_hazard`` and ``stat_stall_tile`` are for performance counters.
  ``stat_idle`` is high when the slice holds no work.

Command processor
=================

The ring carries the slices in a chain. A packet addresses a slice by its ``hops`` field, the
number of slices it passes before its target. The command processor must resend every write
that returns without ``ack``. The writes of one draw go to one bank and end with that bank's
COMMIT. The next draw uses the other bank.

Writes acknowledged but still in the ring FIFO are lost by either reset. After ``rst_n`` the
command processor sends each bank's whole configuration again, then its COMMIT. After
``ring_rst_n`` alone it reads COMMITS of both banks once the reset has ended, finds the last of
its COMMITs that has been applied, and sends again, in their first order, every write that
followed that COMMIT, later COMMITs included.

L2
==

- L2 handles requests in the order in which they arrive, and must take every request, store
  beat or load request, whatever load data it still has to return, with room for at least two
  load requests. Without this the slice can deadlock, because a load may be requested ahead of
  the store beats of the slot that will receive it, and the next tile's load may be requested
  while that load still returns data.
- L2 starts with eight response credits and the slice with eight request credits. Neither side
  returns more credits than it was given.
- L2 returns a store beat's request credit only once the beat is visible to every L2 client.
- A load request returns all 256 beats of the tile record in order.

Power
=====

The slice's supplies are fed from the GPU's bumps on the M9 straps, VDD and VSS each on a 40 um
pitch with a 16 um pad area over the block. The static IR drop of the specification holds only
with that feed. The drop of the GPU's own grid adds to the block's drop, so the GPU's share of
the IR budget must be agreed with the block's 3%.

Pins
====

The quad input and status pins are on the west edge, toward shader export and the rasterizer.
The L2 links are on the east edge, toward L2 across the die. The ring, clock, reset and scan
pins are on the north edge, so the ring can be chained from slice to slice along a row.

The copies are placed in the block's own orientation (the abstract names no ``SYMMETRY``), for
the reason below. With a copy's origin on a multiple of 0.192 um in x and in y,
over a track grid with the kit's offsets, every signal pin lies on a track of its layer: 533 pins
on M4 and 370 on M6 at the west and east edges, 48 on M5 and 40 on M7 at the north edge
(``make check-pin-tracks`` on the views of run r29). A copy flipped in y has no origin at which
its M4 and M6 pins both lie on tracks: with the M6 pins on theirs, each M4 pin lies 24 nm off.
The same holds for M5 and M7 in a copy flipped in x. The supplies come up on M9 straps 2 um wide
that run north to south on an 8 um pitch, VDD's starting 7.16 um and VSS's 3.16 um from the
block's west edge, and the GPU's straps and bumps meet them there.

Hand-off views
==============

``make views`` hands the block off as its GDS, an abstract LEF, a Liberty timing model for each
of SS, TT and FF, the netlist, the parasitics and one SDC for each mode. The model's arcs carry
the clock tree's insertion delay and leave the on-chip variation derates to the top. The port
budgets of the interfaces count from the mean clock arrival at the block's registers, which
the model does not state. From the block's clock pins it is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 259.6
     - 191.7
     - 152.8
   * - ``ring_clk``
     - 261.8
     - 193.3
     - 153.6

These are the midpoints of the early and late arrival at the reference pins of run r14. Two
limits hold for a top timed with the views:

- The block bounds ``rst_n`` and ``ring_rst_n`` with ``set_max_delay -ignore_clock_latency``. The
  model's setup arcs on these pins carry the clock arrival at the reset synchronizer, so the same
  bound at the top reads 238 ps (SS) to 141 ps (FF) more slack than the block has.
- The shift-mode SDC counts its port budgets from registers behind clock gates that ``scan_en``
  holds open. OpenSTA passes only the falling edge through such a gate, so in plain OpenSTA those
  budgets are dropped and the ports are not timed in shift mode.
