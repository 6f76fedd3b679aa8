=====================
pileus-ROP interfaces
=====================

This page specifies what the slice does as seen at its ports and registers. A testbench can be
written from it alone, so every number and rule that verification needs is given here once. The
reasons behind the rules, the pipeline and the floorplan are in the plan (*pileus-ROP
specification*).

Ports
=====

All signals are active high unless the name ends in ``_n``. Every port of the ``clk`` domain is
sampled or launched on the rising edge of ``clk``; the ring ports use ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 909 ps.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, asynchronous assertion, low active.
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 4 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, asynchronous assertion, low active.
   * - ``quad_valid``
     - in
     - 1
     - clk
     - A quad word is offered.
   * - ``quad_data``
     - in
     - 352
     - clk
     - The quad word (see `Quad word`_).
   * - ``quad_ready``
     - out
     - 1
     - clk
     - The slice takes the word in this cycle if ``quad_valid`` is high. Decoded from the skid
       buffer's state flops alone.
   * - ``stat_retire``
     - out
     - 1
     - clk
     - One-cycle pulse for each QUAD word, with or without coverage, that passes the write stage.
   * - ``stat_flush_done``
     - out
     - 1
     - clk
     - One-cycle pulse when a FLUSH has completed (see `Tile commands`_).
   * - ``stat_stall_hazard``
     - out
     - 1
     - clk
     - High in each cycle in which the read stage holds a quad for an address conflict.
   * - ``stat_stall_tile``
     - out
     - 1
     - clk
     - High in each cycle in which the read stage holds a quad or command for the tile buffer.
   * - ``stat_idle``
     - out
     - 1
     - clk
     - High when the slice holds no quad, command or transfer and every request credit is back.
   * - ``l2_req_valid``
     - out
     - 1
     - clk
     - A request transfer in this cycle (store beat or load request).
   * - ``l2_req_load``
     - out
     - 1
     - clk
     - 1 for a load request, 0 for a store beat.
   * - ``l2_req_addr``
     - out
     - 27
     - clk
     - Beat address, in units of 32 bytes.
   * - ``l2_req_data``
     - out
     - 256
     - clk
     - Store data; zero with a load request.
   * - ``l2_req_credit``
     - in
     - 1
     - clk
     - L2 returns one request credit.
   * - ``l2_rsp_valid``
     - in
     - 1
     - clk
     - A load data beat in this cycle.
   * - ``l2_rsp_data``
     - in
     - 256
     - clk
     - Load data.
   * - ``l2_rsp_credit``
     - out
     - 1
     - clk
     - The slice returns one response credit.
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - A ring word arrives.
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - Ring word.
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - A ring word leaves, toward the next node.
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - Ring word.
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_mode``
     - in
     - 1
     - clk
     - Test mode. Held at 0 in functional operation. Opens every clock gate of the tile
       buffer's macros.
   * - ``scan_in``
     - in
     - 8
     - clk
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - clk
     - Scan chain outputs. Constant 0 in the RTL, driven by the chains after scan insertion.

Quad word
=========

A quad is a 2x2 block of pixels. Quad position (``qx``, ``qy``) counts quads, so pixel ``p`` of the
quad lies at screen x ``2*qx + col`` and y ``2*qy + row``, with ``p = 2*row + col``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - ``color[p]``
     - ``32*p +: 32``
     - RGBA8 of pixel ``p``: R in bits 7:0, G in 15:8, B in 23:16, A in 31:24.
   * - ``depth[p]``
     - ``128 + 24*p +: 24``
     - Interpolated depth of pixel ``p``, unsigned.
   * - ``ztexel[p]``
     - ``224 + 24*p +: 24``
     - Depth texel of pixel ``p``. Unsigned for replace, two's complement for offset.
   * - ``cover``
     - ``323:320``
     - Coverage, bit ``p`` for pixel ``p``.
   * - ``qx``
     - ``333:324``
     - Quad column, 0 to 1023.
   * - ``qy``
     - ``343:334``
     - Quad row, 0 to 1023.
   * - ``bank``
     - ``344``
     - Configuration bank of the quad or command.
   * - ``kind``
     - ``347:345``
     - 0 QUAD, 1 OPEN, 2 OPEN_CLEAR, 3 FLUSH, 4 END_DRAW. Codes 5 to 7 are reserved.
   * - reserved
     - ``351:348``
     - Sent as zero and ignored.

Commands use ``qx``, ``qy`` and ``bank`` only, and ignore the other fields. A word of a reserved
kind is accepted and has no effect.

The slice takes a word in every cycle in which ``quad_valid`` and ``quad_ready`` are both high.
``quad_ready`` may fall while ``quad_valid`` is high, and the source must then hold the word until it
is taken. ``quad_ready`` never depends combinationally on ``quad_valid`` or on any stall inside the slice.

Tiles and the tile buffer
=========================

A tile is 32x32 pixels, 16x16 quads. The tile of a quad is ``tile = {qy[9:4], qx[9:4]}`` (12 bits)
and its place inside the tile is ``qx[3:0]``, ``qy[3:0]``.

The tile buffer has two slots. Each slot holds one tile in four color macros C0 to C3 and four
depth macros Z0 to Z3 of 128 words by 64 bits. Quad row ``row`` of a quad goes to macro
``m = 2*qx[0] + row`` at word address ``a = {qy[3:0], qx[3:1]}``. Pixel ``col`` 0 is in bits 31:0 of
the word, pixel ``col`` 1 in bits 63:32. A color pixel is stored as in the quad word. A depth pixel is
stored as ``{stencil[7:0], depth[23:0]}``.

Surface layout in L2
--------------------

A surface keeps each tile as one record of 256 beats of 32 bytes: beats 0 to 127 hold the color
words and beats 128 to 255 the depth words. Beat ``b`` of a record holds word ``b[6:0]`` of the four
macros of one kind (color if ``b[7]`` is 0, depth if it is 1), with macro ``m`` in bits
``64*m +: 64``. The beat address is::

    l2_req_addr = {surface[6:0], tile[11:0], b[7:0]}

where ``surface`` is the SURFACE register of the bank named by the command or quad that opened
the tile.

Pixel processing
================

Each covered pixel of a QUAD passes the steps below in order, using the registers of the
quad's bank. Uncovered pixels are never written. All arithmetic is on unsigned integers unless
stated, ``>>`` is a logical and ``>>>`` an arithmetic right shift, and every step gives exactly the
result written here.

Depth texel
-----------

.. list-table::
   :header-rows: 1

   * - ``ZTEX`` mode
     - Source depth ``z``
   * - 0 (off)
     - ``depth[p]``
   * - 1 (replace)
     - ``ztexel[p]``
   * - 2 (offset)
     - ``depth[p] + ztexel[p]`` with ``ztexel[p]`` taken as signed, clamped to 0 to 0xFFFFFF
   * - 3
     - as 0

Alpha compare
-------------

The source alpha ``a = color[p][31:24]`` is compared with two references. Each comparison ``a FUNC
ref`` uses the function codes of `Compare functions`_. The two results ``r0`` and ``r1`` are combined
by ``ALPHA_OP``: 0 AND, 1 OR, 2 XOR, 3 XNOR. A result of 0 kills the pixel (``alpha_pass = 0``).

Fog
---

With ``FOG_EN`` at 0 the color passes unchanged. Otherwise, with pixel x ``x = 2*qx + col``
(11 bits)::

    seg   = x[10:8]                 frac = x[7:0]
    rf    = RANGE[seg] + (((RANGE[seg+1] - RANGE[seg]) * frac) >>> 8)     (signed difference)
    dist  = min(0xFFFF, (z[23:8] * rf) >> 15)
    arg   = (dist * FOG_DENSITY) >> 16
    arg   = min(0xFFFF, (arg * arg) >> 11)                                 (exp-squared only)
    n     = arg[15:11]              j = arg[10:6]              t = arg[5:0]
    m     = E[j] + (((E[j+1] - E[j]) * t) >>> 6)                            (signed difference)
    f     = m >> n
    f     = 0xFFFF - f                                                      (reverse only)

``RANGE[0]`` to ``RANGE[8]`` are 16-bit registers holding the range factor in units of 2^-15, so
0x8000 is 1.0. ``E`` is a fixed table of 33 entries with ``E[k] = min(0xFFFF, floor(65536 *
2^(-k/32) + 0.5))``, so ``E[0] = 0xFFFF`` and ``E[32] = 0x8000``. ``FOG_MODE`` selects the curve: 0
exp, 1 exp-squared, 2 reverse (the complement of exp), 3 as 0. Each of R, G and B is then blended
with the fog color ``fc`` of the same channel, alpha unchanged::

    c = fc + (((c - fc) * f + 0x8000) >>> 16)                               (signed difference)

Depth and stencil
-----------------

The destination word gives ``z_dst`` and ``s_dst``. The tests are::

    stencil_pass = (STENCIL_REF & STENCIL_RMASK)  STENCIL_FUNC  (s_dst & STENCIL_RMASK)
    depth_pass   = z  DEPTH_FUNC  z_dst

The stencil operation is ``STENCIL_SFAIL`` if the stencil test fails, else ``STENCIL_ZFAIL`` if the
depth test fails, else ``STENCIL_ZPASS``. The new stencil is ``(s_dst & ~STENCIL_WMASK) | (op(s_dst) &
STENCIL_WMASK)``, where REPLACE gives the whole ``STENCIL_REF``. The new depth is ``z`` if both tests pass and ``DEPTH_WRITE`` is 1, else ``z_dst``.

``EARLY_Z`` selects when the alpha kill acts:

.. list-table::
   :header-rows: 1

   * - ``EARLY_Z``
     - Depth and stencil update
     - Color write
   * - 0 (late)
     - only if ``alpha_pass``
     - if ``alpha_pass``, ``stencil_pass`` and ``depth_pass``
   * - 1 (early)
     - always, as if the pixel were not killed
     - if ``alpha_pass``, ``stencil_pass`` and ``depth_pass``

Blend
-----

With ``BLEND_EN`` at 0 the new color is the fogged source. With ``BLEND_EN`` at 1 it is the
fixed-function alpha blend of non-premultiplied colors, which is source-over wherever the
destination is opaque, with ``s`` the fogged source and ``d`` the destination pixel::

    div255(t) = (t + 128 + ((t + 128) >> 8)) >> 8          for t >= 0
    div255(t) = -div255(-t)                                 for t < 0
    R, G, B:  out = d + div255((s - d) * s.A)
    A:        out = d.A + div255(s.A * (255 - d.A))

``div255`` is ``t / 255`` rounded to the nearest integer (``t / 255`` is never exactly a half for
an integer ``t``). An opaque destination stays opaque. With ``BLEND_EN`` at 0 the stored alpha is
the source alpha. Channel ``k`` of the stored color is the new value if ``COLOR_MASK[k]`` is 1 (bit 0 R
to bit 3 A), else the destination's.

Compare functions
-----------------

The functions of alpha, depth and stencil tests, as ``left FUNC right``:

.. list-table::
   :header-rows: 1

   * - Code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Test
     - never
     - ``<``
     - ``==``
     - ``<=``
     - ``>``
     - ``!=``
     - ``>=``
     - always

Stencil operations
------------------

.. list-table::
   :header-rows: 1

   * - Code
     - Operation on ``s``
   * - 0
     - keep ``s``
   * - 1
     - 0
   * - 2
     - ``STENCIL_REF``
   * - 3
     - ``min(s + 1, 255)``
   * - 4
     - ``max(s - 1, 0)``
   * - 5
     - ``~s``
   * - 6
     - ``s + 1`` modulo 256
   * - 7
     - ``s - 1`` modulo 256

Ordering of quads and commands
==============================

Quads and commands take effect in the order in which they were accepted, pixel by pixel. A quad
sees every write of every earlier quad to the same pixel. Two quads at one address never
overtake each other. A quad at the read stage waits while any of the five quads before it
still has its write to the same quad position of the same slot outstanding, so one quad per
clock flows when no quad repeats the position of any of the five before it. With ``LANES = 2``
each quad takes two clocks, one for each quad row.

Tile commands
-------------

A tile is *held* while a slot contains it, or is being loaded or cleared into one, and is not
being discarded. A slot becomes dirty when a quad with any coverage bit set passes the read stage
into it, or when it is cleared, whether or not a pixel then changes. Dirty slots are stored when
their slot is reused or flushed. The slice loads tiles on
demand and writes dirty tiles back to L2 when their slot is reused or flushed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Command
     - Effect
   * - OPEN
     - A hint that the tile will be rendered next. If the tile is held, or already waiting to be
       opened, the OPEN has no effect. Otherwise the slice starts loading it into a slot as soon
       as one can be reused, and may send the load request earlier. An OPEN never waits for the
       slot itself, only for the pending place (see `Pending tile command`_).
   * - OPEN_CLEAR
     - Never dropped. Any held copy of the tile is discarded without being stored, and the
       tile is filled with the bank's CLEAR_COLOR and CLEAR_DEPTH and marked dirty, so later quads
       see only the clear values. A store of the tile that is already under way completes, and the
       cleared copy is stored after it. Before the store's first beat is sent, whether the old copy
       is still stored is free, and L2 ends with the cleared copy either way.
   * - FLUSH
     - Stores every dirty slot to L2 and then empties both slots. ``stat_flush_done`` pulses once
       all these store beats have been sent and every request credit has come back. FLUSH must
       come between a draw and any later OPEN, OPEN_CLEAR or quad that uses a different SURFACE,
       and after another L2 client has written a held tile. A FLUSH stores a dirty held tile over
       whatever another L2 client wrote to it, so another client may write a tile only after the
       FLUSH that ends the slice's use of it.
   * - END_DRAW
     - Releases the quad's bank once it has passed the write stage (see `Configuration banks`_).
       Has no effect on tiles.

A quad whose tile is not held is held at the read stage, and the slice opens the tile as if an
OPEN had come. A quad with no coverage bit set passes without a tile or address check and
writes nothing. A quad of a tile that is being stored waits until the last store beat has been
sent, and the tile is then loaded again, so it sees the stored data.

Pending tile command
--------------------

The slice holds one pending tile command. An OPEN or OPEN_CLEAR whose tile needs a slot becomes
pending, and quads behind it go on. The pending command starts on a slot that is empty, or that
holds a tile the pipeline has rendered into and moved away from. It does not evict a tile that
was loaded and not yet rendered, unless the read stage is held behind the pending command, in
which case it starts on the slot that the pipeline is not rendering into. When the pipeline has
rendered into neither slot since a FLUSH or reset, the command may start on either. A command that finds
the pending place full waits at the read stage (``stat_stall_tile``). A FLUSH becomes pending the
same way and blocks later tile commands until it is done.

An OPEN can also become pending while it is still in the input stage, ahead of the quads that
were accepted before it. This happens when its bank is committed, the pending place is empty, its
tile is neither held nor pending, no other OPEN, OPEN_CLEAR or FLUSH is between the input
stage and the read stage, and the read stage is not opening a tile for a quad in the same clock. The OPEN then passes the read stage with no further effect, as an OPEN
of a held or pending tile does. OPEN_CLEAR and FLUSH become pending only at the read stage,
because they act on what the quads before them wrote.

The load of a pending OPEN is requested as soon as its tile is held nowhere and no store of it is
under way, ahead of any store beats of the slot that it will reuse, so L2 latency is hidden
behind the store. The running transfer's own load request always goes before it. Load beats are
written into a slot only behind the store's read pointer.

These rules also hold:

- A tile is held from the start of its load or clear, including a load that trails a store, so a
  second OPEN of it is dropped.
- The pending place frees when its command takes a slot.
- A quad that swaps the slots is checked for hazards against the slot it swaps in, in the same
  cycle.
- OPEN_CLEAR discards a READY or rendered copy at once. A copy whose load is under way is loaded
  to the end and then discarded. Writes in flight to a discarded slot still land, and the engine
  waits for them.
- While a FLUSH is pending no tile is held. Quads behind it wait and open their tiles again
  afterwards, so they see what another L2 client wrote before the FLUSH.

Configuration banks
-------------------

Each quad and command names bank 0 or 1. A bank is in one of three states:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - State
     - Register writes to the bank
     - Quads, OPEN, OPEN_CLEAR and END_DRAW of the bank
   * - WRITABLE
     - applied in order
     - wait at the input stage
   * - COMMITTED
     - wait at the head of the ring FIFO
     - go on
   * - DRAINING
     - wait at the head of the ring FIFO
     - wait at the input stage

A write to the bank's COMMIT register moves it from WRITABLE to COMMITTED. An END_DRAW that
leaves the input stage moves its bank from COMMITTED to DRAINING, and the bank becomes WRITABLE
once that END_DRAW has passed the write stage. Both banks are WRITABLE after reset. A FLUSH and a
reserved kind ignore the bank. Writes to one bank waiting at the FIFO head also hold writes to
the other bank behind them, since the FIFO keeps order. The command processor therefore sends a
draw's writes, then its COMMIT, and the next draw may use the other bank at once.

Links to L2
===========

Request link
------------

One request transfer per cycle at most, in which ``l2_req_valid`` is high. The slice starts with
eight request credits, spends one on each transfer, and gets one back for each cycle in which
``l2_req_credit`` is high. L2 takes every request, store beat or load request, whatever load data
it still has to return, holds at least two load requests, and returns a request's credit when it
takes the request. An L2 that held a second load request until the first one's data had drained
would block the store beats behind it, which the first load's data waits for. It never sends a transfer without a credit, and L2 never returns
more credits than it was given. A load request carries the
tile's first beat address (``b = 0``) and zero data. L2 must handle requests in order, and must
accept store beats whatever load data it still has to return. L2 returns a store beat's credit
only once that beat's data is visible to every L2 client.

Response link
-------------

L2 returns the 256 beats of each load request in request order, one beat per cycle in which
``l2_rsp_valid`` is high, and only while it holds a response credit. L2 holds eight response
credits after reset, spends one on each beat, and gets one back for each cycle in which
``l2_rsp_credit`` is high. The slice returns the credit once the beat is written into the tile
buffer.

Register ring
=============

The ring carries packets of two words on consecutive ``ring_clk`` cycles with ``ring_in_valid``
high on both. The first word is the header, the second the data.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Header field
     - Bits
     - Meaning
   * - ``op``
     - 31:30
     - 0 write, 1 read, 2 and 3 reserved (passed on unchanged by every node, ``hops`` included)
   * - ``ack``
     - 29
     - Set by the node that performed the write or the read
   * - ``hops``
     - 28:24
     - Nodes still to pass before the target
   * - ``bank``
     - 8
     - Bank of the register
   * - ``reg``
     - 7:0
     - Register address
   * - reserved
     - 23:9
     - Passed on unchanged

Each node passes every packet on to ``ring_out`` two ``ring_clk`` cycles after it arrives, in the
same form, except as follows. A node that receives a read or write with ``hops`` above 0 and ``ack``
at 0 decrements ``hops``. A node that receives one with ``hops`` at 0 and ``ack`` at 0 is the target.
It performs a write if its FIFO has room and sets ``ack``, or passes the packet on unchanged if
the FIFO is full, and the command processor sends it again. While a reset holds the ring FIFO,
the node passes writes on without ``ack``, as with a full FIFO. It performs a read at once from
its ring-side copy of the registers, replaces the data word with the value and sets ``ack``.
Packets with ``ack`` set pass unchanged.

A read returns the last value that the node accepted for that register and bank, whether or not
it has been applied yet, or 0 for a register never written since ``ring_rst_n``. Register 0x40
reads the number of writes waiting in the FIFO (0 to 4) in bits 2:0. It reads 0 once every
accepted write has been applied, so a command processor that reads 0 after a COMMIT knows that
the COMMIT was applied, and it reads 0 while a reset holds the ring FIFO. Register 0x41 (COMMITS)
reads the number of COMMITs applied to the header's bank since ``rst_n``, modulo 8. The node
takes it from the ``clk`` domain through a two-flop synchronizer, so a read shows the count of at
most two ``ring_clk`` cycles before, and it keeps its value through ``ring_rst_n``. A read across
``rst_n`` returns the count before the reset or 0, and after a read of 0 no read returns the
count before the reset. The ring FIFO holds four writes.

Registers
---------

Every register has one copy for each bank, except COMMIT, which acts on the bank named in the
header. Reset values are zero unless given. Bits not listed read as written and have no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Address
     - Name
     - Fields
   * - 0x00
     - CTRL
     - ``ZTEX`` 1:0, ``EARLY_Z`` 2, ``BLEND_EN`` 3, ``COLOR_MASK`` 7:4 (reset 0xF), ``DEPTH_WRITE`` 8,
       ``DEPTH_FUNC`` 11:9 (reset 7), ``FOG_EN`` 12, ``FOG_MODE`` 14:13
   * - 0x01
     - ALPHA
     - ``ALPHA_REF0`` 7:0, ``ALPHA_REF1`` 15:8, ``ALPHA_FUNC0`` 18:16 (reset 7), ``ALPHA_FUNC1`` 21:19
       (reset 7), ``ALPHA_OP`` 23:22
   * - 0x02
     - STENCIL
     - ``STENCIL_REF`` 7:0, ``STENCIL_RMASK`` 15:8, ``STENCIL_WMASK`` 23:16, ``STENCIL_FUNC`` 26:24
       (reset 7)
   * - 0x03
     - STENCIL_OP
     - ``STENCIL_SFAIL`` 2:0, ``STENCIL_ZFAIL`` 5:3, ``STENCIL_ZPASS`` 8:6
   * - 0x04
     - FOG_COLOR
     - R 7:0, G 15:8, B 23:16
   * - 0x05
     - FOG_DENSITY
     - 15:0
   * - 0x06
     - CLEAR_COLOR
     - RGBA as in the quad word
   * - 0x07
     - CLEAR_DEPTH
     - depth 23:0, stencil 31:24
   * - 0x08
     - SURFACE
     - 6:0, the top bits of the surface's beat addresses
   * - 0x10 to 0x18
     - RANGE0 to RANGE8
     - 15:0, the range factor at x = 256*k (reset 0x8000)
   * - 0x3F
     - COMMIT
     - write only; the data is ignored
   * - 0x40
     - FIFO_LEVEL
     - read only, writes waiting in the FIFO
   * - 0x41
     - COMMITS
     - read only, 2:0, COMMITs applied to the bank since ``rst_n``, modulo 8

A write to an address not listed, or to FIFO_LEVEL or COMMITS, is accepted, acknowledged, passes through
the FIFO like any write and has no effect. A read of an address not listed, or of COMMIT,
returns 0. The registers reset to these words: CTRL 0x00000EF0, ALPHA 0x003F0000, STENCIL
0x07000000, RANGE0 to RANGE8 0x00008000, all others 0. Writes are
applied to the bank one at a time in FIFO order, and a quad that leaves the input stage uses
the values applied before its bank was committed.

Resets
======

Each reset pin is taken through two flops of its own clock, so a reset acts from the second
rising edge after the pin falls and ends at the second rising edge after it rises. The clock
must run while the pin is low, and the pin must stay low for at least four cycles of its own
clock.

Either pin also resets both sides of the ring FIFO. Because a ``rst_n`` pulse of four ``clk``
cycles can fall between two ``ring_clk`` edges, the ``clk`` side holds that reset on to the
``ring_clk`` side until it has seen four ``ring_clk`` edges after its own reset has ended. It sees
them through a synchronizer, as changes of a bit that the ``ring_clk`` side flips at every edge
outside its own synchronized reset. Each pulse of either pin starts the count again, so the FIFO
empties on both sides for every pulse of the minimum width, at any phase of ``ring_clk`` and
however soon after an earlier reset. The node takes writes again at the latest from the tenth
rising edge of ``ring_clk`` after the last rise of either pin.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n``
     - Every quad, command, slot, transfer and credit count of the ``clk`` domain is cleared; both
       banks return to WRITABLE with the reset values. From the third rising edge after the pin
       falls until the reset ends inside, ``quad_ready``, ``l2_req_valid``, ``l2_rsp_credit`` and
       all ``stat_`` outputs are 0,
       and ``l2_rsp_valid`` and ``l2_req_credit`` are ignored. The L2 ends of both links must be
       reset with ``rst_n`` (integration rule). ``quad_ready`` is 0 in the first cycle after the
       reset ends and can rise at the next edge. The ring FIFO is emptied on both sides and
       COMMITS reads 0 for both banks. The ring node's copies of the registers keep their values,
       so the command processor rewrites the configuration after this reset.
   * - ``ring_rst_n``
     - The ring node and its register copies are cleared and the ring FIFO is emptied on both
       sides. From the third rising edge of ``ring_clk`` after the pin falls until the reset ends
       inside, ``ring_out_valid`` is 0 and ring words are ignored. The ``clk`` domain goes on
       with the values already applied, and COMMITS keeps its counts.

Writes acknowledged but still in the ring FIFO are lost by either reset. After ``rst_n`` the
command processor sends each bank's whole configuration again, then its COMMIT. After
``ring_rst_n`` alone it reads COMMITS of both banks once the reset has ended, finds the last of
its COMMITs that has been applied, and sends again, in their first order, every write that
followed that COMMIT, later COMMITs included. At most four acknowledged COMMITs can be lost, so
the counts modulo 8 identify that COMMIT. A bank that was COMMITTED stays so, and its draw must
still end with END_DRAW before the bank takes writes.

Sustained rate
==============

The sustained rate is the number of quads accepted per clock, as a percent of the peak of one
quad per clock (one per two clocks with ``LANES = 2``), from the first word accepted after the
first pixel quad has retired to the last word of the stream. Commands take a word each and are
not counted. The window leaves out only the cold start, the first tile's load, which no stream
can hide. On a conflict-free stream with OPEN one tile ahead, an L2 latency of 32 clocks (the first beat
of a load is sampled 32 rising edges of ``clk`` after its request) and request credits back after
2 clocks, it must reach 95% both with two layers per tile visit (the
sustained workload) and with one. The rate over the whole stream is reported beside each
figure.

Scan
====

In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 10 ns with the same
phase. Eight chains run from ``scan_in[k]`` to ``scan_out[k]``; the ``ring_clk`` flops end chain 7
behind a lockup latch. In functional mode ``scan_en`` and ``scan_mode`` are 0.

The clock of each tile-buffer macro port runs only in the clocks in which the port is read or
written, and in every clock while ``scan_mode`` is 1.

From release 1.2 the pipeline reads the tile buffer only for a quad whose tile is held by a READY
slot. A quad that waits at the read stage for its tile reads nothing, and one held for an address
conflict reads its tile again. Release 1.1 also read a slot while a quad waited for its tile.
