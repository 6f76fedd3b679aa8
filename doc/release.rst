=========================
pileus-ROP release 1.0
=========================

Release 1.0 is the first hand-off of ``rop``, the fragment back end of one GPU slice, as one flat
hard macro of 185.76 x 125.28 um on ASAP7 at 1.1 GHz. It was signed off in run r17: ``make
signoff`` from a fresh clone of commit b3c9ea7 into an empty build folder, followed by ``signoff
run signoff/rop.toml --release`` on the same build. The tag ``v1.0`` differs from b3c9ea7 only in
documents and run records (``git diff b3c9ea7 v1.0 --stat``).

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
     - 5 pass, 2 fail as listed below, so the ``make signoff`` target exits with an error

Main figures
============

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r17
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

The hand-off notes give the views, pins, budgets and clocks, and the flow bring-up record gives
the stage margins and correlation, all from the tables of this run.

Changes since the first sign-off
================================

- The tile handover takes a plain OPEN into the pending place at the input stage, so the
  one-layer rate reaches 95.48% of the peak quad rate (94.2% before). Both rate figures now count
  quads only.
- The bench checks the order of load requests, reaches the C1 race of the link model in the
  credits run, and renders the one-layer tiles in raster order as well.
- An ECO stage between route and finish repairs what would fail sign-off on the routed layout.
- The views are checked against the final database, and the views' netlist and SDC were mended
  on the way.

Open items
==========

These stand in ``signoff/pending`` and are not met in this release:

- Global-route R and C against extraction miss 5% on 7 of 14 figures (M6 R +16.6% the worst), so
  the hand-off condition that both flow correlation targets are met is not reached.
- The SS timing model differs from the flat block by 6.2 ps (``quad_ready`` hold) and 8.5 ps
  (reset pins), over the view check's 5 ps.
- The shift-mode SDC cannot be judged in OpenSTA, which does not time the registers behind the
  clock gates that ``scan_en`` holds open.

The README lists the known weaknesses beside them, among them the hold slack of +2.8 ps at FF and
the register files' ungated clocks.

Not run
=======

- ``make model`` on this commit. It ran on the pipeline model's own commit with no error, and the
  models have not changed since.
- An IR sweep over bump landing phases on the routed layout. The sign-off measures the centred
  landing only.
