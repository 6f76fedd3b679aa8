========================
r40: release run 1.5
========================

Run r40 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` from a fresh clone of commit
2493d36 into an empty build folder, followed by ``signoff run --release`` for
``signoff/rop.toml`` on the same build. It signs off release 1.5: the ring FIFO's reset held by
counted ``ring_clk`` edges, with a new layout from the RTL and the flow of release 1.4. The work
before it is summarised below with the runs that decided it.

The fault and its mend
======================

The reset pairs were written from the interface page and run first on release 1.4's RTL, in the
simulator, with the testbench that release 1.5 ships:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4's RTL
     - Release 1.5 (r40)
   * - ``rst_core``, 1,158 pairs of ``rst_n`` after ``rst_n``
     - 1 missed: 17.50 ns after the first rise, FIFO_LEVEL 7, four quads retired with no COMMIT
     - 1,158 pass
   * - ``rst_ring``, 1,158 pairs of ``rst_n`` after ``ring_rst_n``
     - 1 missed: 9.25 ns after the first rise, FIFO_LEVEL 7, four quads retired
     - 1,158 pass
   * - two-lane check, ``rst_core`` and ``rst_ring``
     - ``rst_ring`` fails
     - both pass

Traced in the simulator on release 1.4's RTL, with the second ``rst_n`` 18.25 ns after the
first one's rise in a development sweep: the second request ended one ``clk`` cycle before the
first reset's answer fell, so the hold dropped with the request at 694.0 ns. The read side took
the COMMIT pushed at 695.3 ns and popped it at 697.7 ns, and the ring side's synchronizer, which
had taken the short hold at 691.3 ns, cleared the write pointer at 699.3 ns under the running
reader: FIFO_LEVEL read 7.

A first sweep of the pairs with the first pulse at two phases of ``ring_clk`` and COMMITs offered
only from the first fall missed no pair in ``rst_ring`` on release 1.4's RTL, and sweeps with the
phase of ``clk`` set as well, or in steps of 0.125 or 0.05 ns, hit the fault in a few
pairs. The fault's window is narrower than 0.25 ns at most phases. The pairs that ship offer the
COMMITs from the first fall and from a cycle later, at three phases of ``ring_clk``, and hit it
once in each run.

Before the counted edges, a four-phase hand-shake on the answer was weighed and set aside: in a
four-state simulation its loop of flops without a reset stays unknown after power-up, since no
reset can clear a step of it without letting a stale answer through. The edge bit takes its
value from the ring side's pin reset.

In the simulator the node took writes again at the latest at the ninth ``ring_clk`` edge after
the last pin rose, over every pair of both runs; the interface page gives the tenth, which covers
the synchronizers' settling.

The layout
==========

The layout is a new run from the RTL with the flow of release 1.4, unchanged. The clock stage's
one hold repair on its trial route put in 2,672 hold cells, against 2,431 in r39; its port skew
read 18.4 ps at SS and 19.2 ps at FF (25 ps allowed), and the route's extraction 17.4 and
18.3 ps. The global route ended with no overflow at the first attempt, and setup at SS is
+35.7 ps at sign-off, against +35.2 ps at the route and ECO stages.

Three of the project's own checks fail, each listed in ``signoff/pending``: the hold cells on data
inputs (2,633) and other logic (7), the R/C table (6 misses) and the view check, where the
functional SDC at SS reads a hold WNS of 21.24 ps against the sign-off's 23.47 ps on
``scan_en`` into the SE pin of ``u_back.g_lane[1].u_lane.b2_product_low[26]``. The SDC's writing
session takes ``u_front.g_lane[2].u_lane.f1_depth[2]`` as the register nearest the mean clock
arrival, and the sign-off ``u_tiles.u_xfer.data_addr[6]``. The chain check passes: every chain
end lies within 123.8 um of its port.

The excerpt of the sign-off reports is ``r40_release_excerpt.txt``.
