========================
r42: release run 1.6
========================

Run r42 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` from a fresh clone of commit
4b32048 into an empty build folder, followed by ``signoff run --release`` for
``signoff/rop.toml`` on the same build. It signs off release 1.6: the COMMIT counts hidden around
their clear by ``rst_n``, and FIFO_LEVEL at 0 in the write side's reset, with a new layout from
the RTL. Run r41, the attempts before it, is summarised below with what each attempt changed.

The fault and its mend
======================

The reads across ``rst_n`` were written from the interface page, Register ring, and run first on
release 1.5's RTL with the testbench and skew wrapper that release 1.6 ships:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5's RTL
     - Release 1.6 (r42)
   * - ``rst_core``, 512 reads across ``rst_n`` (sign-off's simulator)
     - 49 missed, all FIFO_LEVEL reading 2 to 6 with the FIFO empty
     - 512 pass
   * - ``make check-skew``, bit 1 of each count 0.45 ns late, ``LANES`` 4 and 2
     - 59 missed in each: 48 FIFO_LEVEL, 11 COMMITS, each reading 3 (4 cases after 2 COMMITs, 4
       after 4 and 3 after 5)
     - 512 pass in each
   * - ``make check-skew``, bit 0 0.85 ns and bit 2 0.40 ns late, ``LANES`` 4 and 2
     - 65 missed in each: 48 FIFO_LEVEL, 17 COMMITS (7 cases after 2 COMMITs read 1, 4 after 4
       read 7, 4 after 5 read 6 or 1, 2 after 6 read 1)
     - 512 pass in each

On release 1.5's RTL the zero-delay reads of COMMITS return only the count and 0, since every
bit changes at the same instant; the torn reads need the skew. In the skew runs the hiding bit
(on the mended RTL) is 0.85 ns late, the latest that the bound allows less a margin, and no
read tears. With the node's mask of the hiding bit stuck off, the check fails in 10 and 22
cases.

The COMMIT counts are the only Gray-coded crossing that a reset moves by more than a bit where
the other side is not in reset. The FIFO's write pointer is cleared only while the read side is
held in reset; its read pointer is cleared up to a ``ring_clk`` cycle before the write side's
reset clears the write pointer, which the FIFO_LEVEL cases show.

Run r41: the attempts
=====================

Each attempt was ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` from a fresh clone. None
is recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Stopped at
     - Change for the next
   * - 0afa539
     - clock stage: the restitch's trace of chain 5 ended after 1,086 elements
     - The placement's repair had put the link from ``u_back.u_hazard.slot[0]`` behind three
       inverters and a ``CKINVDCx20`` of that register's fan-out tree; the trace and the scan
       shift check pass clock inverters too (65d89a4)
   * - 65d89a4
     - clock stage: chain 7 would hold 1,466 flops, over 1,464
     - The two flops of the hiding bit's synchronizer lengthen the ``ring_clk`` chain, whose
       length the limit follows (3112c58)
   * - 3112c58
     - ECO stage: setup -50.7 ps at SS on ``rst_n`` into ``l2_rsp_credit``, ``l2_req_valid`` and
       ``quad_ready``
     - Synthesis had built the core reset's bypass mux with a consensus term; a false path with
       a proof on the RTL was tried first (c262d35)
   * - c262d35
     - route stage: one M2 edge beside the strap pair at x = 144.1 um a track over the held-back
       capacity at global route (free tracks, GRT-9010)
     - Two trials from the clock stage's database of this attempt: M2 held back by 0.40 routed
       with +28.1 ps at SS, the routability aim of 0.70 halved the first routes' overflow and
       routed with +33.1 ps; the aim was kept (edba3a0)
   * - edba3a0
     - sign-off: the crossing check found ``rst_n`` at 837 clock-gate enables, through the same
       consensus term
     - Synthesis keeps the bypass gates' nets (4acd225, 1263aec) and the false path goes again
       (a9e195e); the crossing check then passed on a development layout
   * - a9e195e
     - sign-off (development layout of the same netlist): hold at FF in shift -6.4 ps from
       ``u_cfg.u_fifo.g_entry[0].value[7]`` into a bank register, +1.2 ps at the ECO stage
     - The shift SDC gives the FIFO's pointers and entries the functional bound with no hold
       requirement, like the other crossings (fbd498c)
   * - fbd498c
     - SIGNOFF PASS with ``--record`` (28 checks); ``--release`` passed too. The mutant check
       left two survivors: the node's mask of the hiding bit stuck off, and the ring
       synchronizer's bypass gate stuck off (19 of 20 control mutants)
     - The ring run adds a ring reset in test mode, which catches the second (4b32048); the first
       is caught by ``make check-skew`` only

The layout
==========

The layout is a new run from the RTL, with synthesis keeping the bypass gates' nets and the
routability aim at 0.70. r42's layout is that of fbd498c, byte for byte in the stages' figures,
since the later commits change the testbench, CI and documents only. The clock stage's one hold
repair on its trial route put in 2,537 hold cells, against 2,672 in r40; its port skew read 13.6
ps at SS and 10.7 ps at FF (25 ps allowed), and the route's extraction 12.2 and 8.1 ps. The global
route ended with no overflow, and setup at SS is +35.9 ps at sign-off, against +34.8 ps at the
route and ECO stages. Hold at FF is +3.9 ps in both modes.

Three of the project's own checks fail, each listed in ``signoff/pending``: the hold cells on data
inputs (2,508), the R/C table (6 misses) and the chain rules, where chain 4's first flop lies
180.3 um from ``scan_in[4]``. The view check passes on every item, the functional SDC's hold at
SS included. Block power is 103.60 mW, with the clock network at 6.22 mW against r40's 5.82 mW.
The rise came with the new netlist and the lower routability aim together, and no run separates
their shares.

The excerpt of the sign-off reports is ``r42_release_excerpt.txt``.
