=======================
pileus-ROP release 1.1
=======================

Release 1.1 gates each of the 32 clock pins of the register files by its own enable. It was
signed off in run r20: ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
6e4574e into an empty build folder, followed by ``signoff run signoff/rop.toml --release`` on the
same build. The repository is handed over as its main branch alone, so releases are named here by
their commits: 1.1 is 6e4574e, 1.0.1 is 918d8d4 and 1.0 is b3c9ea7. Commits after 6e4574e
change documents and run records only (``git diff 6e4574e --stat``).

Verdict
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS, 29 checks passed
   * - The project's own checks (``make checks``)
     - 7 pass (scan shift, four-state reset check, SLVT share, stage WNS, two-lane bench, register-file clock gating, hand-off views); the R/C correlation fails as listed below, so the ``make signoff`` target exits with an error

Changes since release 1.0.1
===========================

- Each register-file clock pin has an ICGx5 of its own in ``rop_sram_128x64``, enabled by its
  port's enable and opened by ``scan_mode`` (*pileus-ROP specification*, Register-file clock
  gating). The read enables stay combinational from RD. An assertion ties each enabled port to
  an open gate in every bench run, and ``make check-gating`` watches the gated clock nets, the
  duty of each pin and the quads that read in the clock in which their slot turns READY (96 in
  the 12 bench runs).
- The macro branch of the ``clk`` tree ends at the gates, which placement puts in their pin
  channels. The clock stage reports the lead at SS and FF and the slew at each macro clock pin at
  TT.
- Every layout stage times a gate's inputs one at a time, as the sign-off does.
- Placement aims at 0.80 of the routing capacity, the route stage frees the delay cells for hold
  repair and holds back 45% of M2, and the gates' test enable has a buffer in each pin channel
  (runs r19 and r20).
- The testbench is unchanged, and the lock check passes.

Main figures
============

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (r18)
     - 1.1 (r20)
   * - Power on the workload at TT (target at most 125 mW)
     - 169.6 mW
     - 102.9 mW
   * - of it in the register files (target at most 90 mW)
     - 137.3 mW
     - 71.1 mW
   * - Setup WNS, func at SS / shift at SS
     - +35.8 ps / +3.11 ns
     - +35.0 ps / +3.07 ns
   * - Hold WNS, worst (func at FF)
     - +2.8 ps
     - +3.0 ps
   * - Sustained quad rate, two layers / one layer per tile
     - 99.76% / 95.48% of peak
     - 99.76% / 95.48% of peak
   * - Static IR drop, worst rail
     - 2.07% (14.5 mV)
     - 1.16% (8.1 mV)
   * - Cells placed, SLVT share
     - 53,934, 12.0%
     - 53,685, 12.6%
   * - Die area
     - 23,272.0 um2
     - 23,272.0 um2
   * - Coverage, lines and branches; mutants
     - 99.8%, 99.3%; 30 of 30 and 20 of 20
     - 99.8%, 99.3%; 30 of 30 and 20 of 20
   * - Global-route R/C figures outside 5%
     - 7 of 14
     - 3 of 14

The tables in the hand-off notes and the flow bring-up record all come from run r20.

Open items
==========

This item is listed in ``signoff/pending`` and is not met in this release:

- Global-route R and C against extraction miss 5% on 3 of 14 figures (M6 R +19.0%, M6 C +17.3%, M7 R +12.2%), so the
  hand-off condition that both flow correlation targets are met is not reached. Three attempts
  have missed it, the best with 3 misses (r11). The README says what limits it.

The README lists the known weaknesses beside it, among them the hold slack of +3.0 ps at FF.

Not run
=======

- ``make model`` on this commit. The protocol models have not changed since they last ran
  without error.
- An IR sweep over bump landing phases on the routed layout. The sign-off measures the centred
  landing only.

Release 1.0.1
=============

Release 1.0.1 hands off the layout of release 1.0 with corrected timing models and a view check
that passes. It was signed off in run r18: ``make signoff`` from a fresh clone of commit 918d8d4
into an empty build folder, followed by ``signoff run signoff/rop.toml --release`` on the same
build. The final DEF and netlist are byte for byte those of release 1.0, so its layout and
sign-off figures hold unchanged.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS, 29 checks passed
   * - The project's own checks (``make checks``)
     - 6 pass; the R/C correlation fails as listed below, so the ``make signoff`` target exits
       with an error

Changes since release 1.0
-------------------------

- The Liberty models of the three corners take each input of a gate on its own, as the
  sign-off's timer does. The SS model's ``quad_ready`` hold moves from 6.2 ps off the flat
  block to 0.3 ps off. The LEF, netlist, SPEF, GDS and the SDC of both modes are unchanged.
- The view check passes on the release layout (62 items). It times the shift-mode SDC with
  copies of the kit's clock-gate libraries whose conditional output arcs are made unconditional,
  and it compares the reset pins' bound over every register that they reach (*r18: release run
  1.0.1*, View check).
- A stage's stamp names its inputs from the top of the checkout, so a clone in another folder no
  longer redoes every stage.

Main figures
------------

All figures are from run r18 and equal r17's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r18
   * - Setup WNS, func at SS / shift at SS
     - +35.8 ps / +3.11 ns
   * - Hold WNS, worst (func at FF)
     - +2.8 ps
   * - Sustained quad rate, two layers / one layer per tile
     - 99.76% / 95.48% of peak
   * - Static IR drop, worst rail
     - 2.07% (14.5 mV)
   * - Power on the workload at TT
     - 169.6 mW, 137.3 mW of it in the register files
   * - Cells placed, SLVT share
     - 53,934, 12.0%
   * - Coverage, lines and branches; mutants
     - 99.8%, 99.3%; 30 of 30 and 20 of 20
   * - View check: port groups off the flat block by more than 5 ps; SDC WNS off the sign-off
       by more than 2 ps
     - none of 156; none of 24

The tables in the hand-off notes and the flow bring-up record all come from run r18.

Open items
----------

This item is listed in ``signoff/pending`` and is not met in this release:

- Global-route R and C against extraction miss 5% on 7 of 14 figures (M6 R +16.6% the worst), so
  the hand-off condition that both flow correlation targets are met is not reached.

The README lists the known weaknesses beside it, among them the hold slack of +2.8 ps at FF and
the register files' ungated clocks.

Not run
-------

- ``make model`` on this commit. It ran on the pipeline model's own commit with no error, and
  the models have not changed since.
- An IR sweep over bump landing phases on the routed layout. The sign-off measures the centred
  landing only.

Release 1.0
===========

Release 1.0 (run r17 on commit b3c9ea7) had the same layout and the same sign-off
verdicts. Its view check failed on 16 items, the SS model and the shift-mode SDC, which stood as
open items. Changes from the first sign-off to release 1.0:

- The tile handover takes a plain OPEN into the pending place at the input stage, so the
  one-layer rate reaches 95.48% of the peak quad rate (94.2% before). Both rate figures now count
  quads only.
- The bench checks the order of load requests, reaches the C1 race of the link model in the
  credits run, and renders the one-layer tiles in raster order as well.
- An ECO stage between route and finish repairs what would fail sign-off on the routed layout.
- The views are checked against the final database, and the views' netlist and SDC were mended
  on the way.
