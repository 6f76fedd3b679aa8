====================
r29: release run 1.3
====================

Run r29 is the release run that records release 1.3 on commit 7704903: the layout flow of r26
(commit 31ffafc), with the final SPEF of both layouts extracted by OpenROAD, the sign-off's
extractor, the ECO's other ``dont_touch`` marks set again in its final database, and the scan
check run on the ECO's netlist too (run r28 made and tried the three changes). A fresh clone of
commit 7704903 was built into an empty build folder with ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=6`` (about 85 minutes). The target signs off the base as ``rop``, makes the ECO on
its final database, signs the result off as ``rop_eco``, writes the hand-off views from it and
runs the project's checks. Then ``signoff run signoff/rop.toml --release --out
build/signoff/release_rop`` and the same for ``signoff/rop_eco.toml`` (``--out
build/signoff/release_rop_eco``) were run on the same build, each with ``-j 4``, the first once
the base's sign-off had begun and the second once the ECO layout's had.

::

    SIGNOFF PASS rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first two lines are ``make signoff``'s, the last two ``--release``'s.
``runs/r29_release_excerpt.txt`` holds the verdict lines and the key items of all four runs.

Two earlier starts were stopped and nothing of them is used: one on commit fee0ff7, after 25
minutes, to take in commits aee2fc8 and 7704903; and one on 7704903 from a clone outside the
project's work folder, where the sign-off found no locked limits to compare (``lock`` not
applicable, 27 checks passed for ``rop``), after the base's sign-off.

Against r26
===========

The base's and the ECO's final DEF files are byte for byte those of r26, and so are the clock
and route stages' reports, the global route's clock arrivals, both sides of the R/C table and the
layout picture. ``--record`` wrote the same figures to ``runs/signoff.csv`` as r26 for both
configurations, and every item of both sign-off reports reads as in r26 but for the folder names
in its text, so every sign-off figure of r24 and r26 stands: power 103.16 mW in both layouts,
5.68 mW in the clock network with 615 clock buffers, setup WNS +30.0 ps at SS, hold +3.8 ps at
FF, port skew of ``clk`` 23.0 ps at SS and 23.8 ps at FF, 13 hold cells at the route stage, and an
ECO of 0 cells added, removed, moved or resized with 4 nets rerouted.

What changed is what leaves the flow after the layout:

- The final SPEF of both layouts, and the views' SPEF of each corner, come from OpenROAD's
  extraction of the final DEF. Totals over all nets, taken with a short script from the run's
  files:

  ::

      SPEF                          R (Mohm)   C (pF)
      base, final                     18.651    72.416
      ECO layout, final               18.652    72.421
      views, each corner              18.652    72.421
      r26's views (layout tool)       18.32     79.25

  These are the sign-off's SS totals of r26 on the same layouts (run r28). The views' SPEF files
  are 98.7 MB each, against 70.6 MB, and are the same file for the three corners.
- The timing models now come from those parasitics. The view check read ``scan_in``'s model
  setup 1.6 ps (SS), 1.0 ps (TT) and 0.3 ps (FF) from the flat block (1.5, 0.8 and 0.1 ps in
  r26), and 0 of 52 port groups off in each model.
- The ECO's final database holds the ``dont_touch`` marks of 839 free spare gates, the 60 tie
  nets and the 51 other cells that the base marks (42 port buffers and 9 test-enable buffers of
  the macro gates); in r26 those 51 had lost theirs. The finish session counted them in the
  written database.
- The GDS files differ from r26's, while their DEFs do not; the views table gives their hashes.

Project checks
==============

``make checks`` ran once inside ``make signoff``:

- ``check-scan``: on each of the two final netlists, 8 chains of 1,401 to 1,449 flops, 0 bad bits,
  and each of the 32 register-file clock pins 1,513 rising edges over the 1,513 shift clocks.
  PASS.
- ``check-xcheck``: no unknown output sample after reset. PASS.
- ``check-slvt``: 24.78% SLVT after synthesis and 11.47% on the final layout. PASS.
- ``check-rc``: 5 of 14 figures outside 5% (M3 R +7.50%, M3 C +12.10%, M6 R +17.29%, M6 C
  +14.46%, M7 R +10.51%), as in r24 and r26. FAIL, listed (``rc_correlation``,
  ``project_checks_1_3``).
- ``check-stage-wns``: 0 endpoints cleared at global route that fail at sign-off. PASS.
- ``check-lanes2``: 0 errors, 99.86% on the workload. PASS.
- ``check-gating``: 0 idle reads on the patched RTL in each of the 12 runs, 91 first-clock reads
  that serve a quad, each run equal to the base RTL's. PASS.
- ``check-views``: 0 of 52 port groups off at SS, TT and FF, the clock latencies within 5 ps, the
  LEF, netlist, SPEF and GDS consistent (the views' SPEF 0 nets apart from the final SPEF), and
  all 24 SDC slack items within 2 ps of the sign-off, the largest gap 1.26 ps (output setup in the
  shift mode at FF; 1.25 ps at TT in r26). PASS.
- ``check-spares``: base, a whole free group within 18.90 um of every row site; ECO layout, the
  AND2 with ``spare_36_and2`` spent at 28.43 um and a whole free group at 29.46 um (reported),
  every other type within 18.50 um. PASS.
- ``check-clock-estimate``: global route -0.1 ps mean and 10.1 ps spread. PASS.

So ``make signoff`` exited with an error on ``check-rc`` alone, after both sign-offs passed.

Not run or unchecked
====================

- ``make model``: the protocol models have not changed.
- An IR sweep over bump landing phases on the routed layout.
- No second fix was made on the ECO layout, so the restored ``dont_touch`` marks have not served
  a fix.
- ``make check-scan`` runs in zero-delay simulation.
- The stages up to routing, the route stage's extraction and the timing ECO still leave the vias
  out, and every stage's timing carries the layout tool's higher capacitance.
- The view check compares SPEF by net capacitance only; the resistance totals above were taken
  by a short script outside the checks.
