========================
r39: release run 1.4
========================

Run r39 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` from a fresh clone of commit
c8d463c into an empty build folder, followed by ``signoff run --release`` for
``signoff/rop.toml`` on the same build. It signs off release 1.4: the RTL mends of the ring
FIFO's reset, the resend after ``ring_rst_n`` and the one-layer rate, release 1.2's read fix in
the RTL, and the layout with the scan chains in clock-tree order. The work before it is
summarised below with the runs that decided it.

Faults and their mends
======================

The new tests were written from the interface page and run first on release 1.3's RTL:

.. list-table::
   :header-rows: 1

   * - Bench run
     - Release 1.3's RTL
     - Release 1.4 (r39)
   * - ``rst_core``, 56 short ``rst_n`` pulses
     - 16 missed (FIFO_LEVEL 2 to 7, quads retired with no COMMIT)
     - 56 pass
   * - ``rst_ring``, three ring resets with later draws checked
     - images miss (1,099 errors)
     - pass
   * - ``ring``, COMMITS
     - reads 0
     - pass
   * - ``one_layer``, 60 visits, first load beat 32 edges after its request
     - 94.92% (shuffled and raster)
     - 95.43%

The first version of the FIFO reset's hand-shake answered from the ring side's synchronizer,
which rises at the same edge as the write side's synchronous reset takes hold. Traced in the
simulator, the read side left reset at 3,921.9 ns while the write pointer still read 1 and was
cleared only at the ring edge of 3,923.3 ns, and the read side then took the old entries again:
9 of the 56 cases still missed. The answer now comes from a flop set at the edge after the hold
arrived.

Traced clock by clock on the 60-visit case, the load chain of tile n+2 took 294 clocks from its
OPEN at the input stage to the tile's first quad, against 268 clocks of stream, and the stall
alternated 21 and 5 cycles. The load offered in the OPEN's own cycle, the load beat written in
its arrival cycle and the load that passes a store beat bring the chain to 291 clocks and the
stall to 18 and 5.

Development layouts
===================

- The first layout of the mends stopped at the clock stage: the chain stop was release 1.3's
  1,449 flops, and the ``ring_clk`` chain holds every ``ring_clk`` flop. The stop follows that
  chain, 1,464 flops.
- The same layout failed the sign-off's ``equiv`` check on ``wdata_in[37]`` of four register
  files. The DEF written after each step of the clock stage passed the check up to the gated
  trunks and failed from the scan restitch on, which had cut an old link at a repair buffer that
  also drives logic (commit d37a860, *r34: release run of 66bd32a, not recorded*). A trial
  without the setup repair's logic rebuilding, tried first, failed the same way.
- The route stage's global route left one or two M2 or M4 gcell edges a track over capacity
  beside the M5 strap pairs at x = 122.5 and 133.3 um, on three placements. M2 held back by 0.40
  in place of 0.45 left 2 edges, and a further cut of M2 and M4 along every strap column left
  4,399. A routability aim of 0.75 in place of 0.80 cleared it (commit e1a1eda).
- Release runs r35 (e1a1eda) and r36 (cf01b7a) failed the crossings check: the FIFO pointers'
  synchronizers are cleared by the FIFO's resets, which the hand-shake's flops now assert, and
  the entry did not name them (commits 66cbab8 and f854ba2). r36 also made the metal-only ECO,
  which missed setup at SS on three register-file read gates behind the spare AND2::

      func SS setup u_tile_buffer.u_slot1_z3.u_rgate.g_x5.u_icg/ENA -9.1
      func SS setup u_tile_buffer.u_slot1_z2.u_rgate.g_x5.u_icg/ENA -8.3
      func SS setup u_tile_buffer.u_slot1_c3.u_rgate.g_x5.u_icg/ENA -1.6

  (the layout tool's timing; -1.9 ps at sign-off). The fix went into the RTL (commit 1822ce7).
- Release run r38 (1822ce7) failed hold at FF in shift mode::

      fail hold/shift/FF: -0.004813 ns (at least 0), u_resets.fifo_wr_cleared$_DFF_P_/QN to
      u_resets.u_taken_sync.first$_DFF_P_/D

  The shift SDC now bounds the new crossings as the functional one does (commit c8d463c). Every
  other sign-off check of r38 passed, and r39's final DEF is r38's byte for byte.

Result
======

::

    SIGNOFF PASS rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    --release: SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup func/SS +28.6 ps, hold func/FF and shift/FF +3.9 ps
    power 103.17 mW (register files 71.14 mW, clock network 5.89 mW), IR drop 1.16%
    checks failed: check-chains check-hold-cells check-rc

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r29)
     - Release 1.4 (r39)
   * - Setup WNS at SS; hold WNS at FF
     - +30.0 ps; +3.8 ps
     - +28.6 ps; +3.9 ps
   * - Block power; clock network
     - 103.16 mW; 5.68 mW
     - 103.17 mW; 5.89 mW
   * - Standard-cell area; placed cells
     - 8,616.8 um2; 56,624
     - 8,381.6 um2; 52,240
   * - Hold cells; on scan inputs; on data inputs
     - 6,696; 4,717; 1,933
     - 2,431; 28; 2,402
   * - Port skew of ``clk``, clock stage SS; sign-off SS
     - 24.8 ps; 23.0 ps
     - 22.4 ps; 20.9 ps
   * - Scan chain ends from their ports
     - up to 241.6 um
     - up to 182.4 um (chain 0's first flop)
   * - Global-route R/C figures outside 5%
     - 5 of 14
     - 8 of 14

Not checked
===========

The three failing own checks stand in ``signoff/pending``. The full sign-off lines are in
``runs/r39_release_excerpt.txt``. The metal-only ECO's flow was not run
at this commit, and the protocol models were not run.
