====================
r26: release run 1.3
====================

Run r26 is the release run that records release 1.3 on commit 31ffafc: the layout flow of the
first release run r24 (commit e292409), with the kit's via resistance in the final extractions and
the views, and the hand-off SDC written for each corner in a session of its own (run r25 traced
the cause and tested the cure). A fresh clone of commit 31ffafc was built into an empty build
folder with ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` (about 90 minutes). The
target signs off the base as ``rop``, makes the ECO on its final database, signs the result off
as ``rop_eco``, writes the hand-off views from it and runs the project's checks. Then ``signoff
run signoff/rop.toml --release --out build/signoff/release_rop`` and the same for
``signoff/rop_eco.toml`` (``--out build/signoff/release_rop_eco``) were run on the same build,
each with ``-j 4``.

::

    SIGNOFF PASS rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first two lines are ``make signoff``'s, the last two ``--release``'s. The release run of
``rop`` started once the base's final layout was written, while ``make signoff`` was signing it
off, and took about 52 minutes; that of ``rop_eco`` started once the ECO layout's
sign-off had begun, and took about 42 minutes.

``runs/r26_release_excerpt.txt`` holds the verdict lines and the key items of all four runs.

Against r24
===========

The base's and the ECO's final DEF files are byte for byte those of run r25's rebuild of r24's
flow, and so are the clock and route stages' port-skew reports, the global route's clock
arrivals and both sides of the R/C table. The figures that ``--record`` writes to
``runs/signoff.csv`` are the same to the last digit for both configurations, so every sign-off
figure of r24's record (*r24: release run 1.3*) stands for r26: power 103.16 mW in both
layouts, 5.68 mW in the clock network with 615 clock buffers, setup WNS +30.0 ps at SS, hold
+3.8 ps at FF, port skew of ``clk`` 23.0 ps at SS and 23.8 ps at FF, 13 hold cells at the route
stage, and an ECO of 0 cells added, removed, moved or resized with 4 nets rerouted.

What changed is what leaves the flow after the layout:

- The final SPEF of both layouts and the views' SPEF of each corner carry the vias' resistance.
  Totals over all nets, taken with a short script from the run's files:

  ::

      SPEF                          R (Mohm)   C (pF)
      base, final                     18.32     79.24
      ECO layout, final               18.32     79.25
      views, SS                       18.32     79.25
      sign-off of rop_eco, SS         18.65     72.42

  The layout tool's capacitance stays 9.4% over the sign-off's, as in run r25. The R/C table's
  extraction keeps the vias at 0 ohm and has r24's figures.
- The views hold one SDC for each mode and corner (``rop_func_SS.sdc`` and so on), six in all,
  in place of two. The hand-off SDC of each corner names another ``clk`` register for the port
  budgets than the sign-off's session at that corner, each taken by the same rule, the register
  nearest the corner's mean arrival, in the layout tool's session.
- The timing models now come from parasitics with the vias. The view check read ``scan_in``'s
  model setup 1.5 ps (SS), 0.8 ps (TT) and 0.1 ps (FF) from the flat block (1.4, 0.8 and 0.1 ps
  in r24), and the models' ``clk`` insertion at SS as 151.4 to 315.9 ps against the flat block's
  151.3 to 315.4 ps.

Project checks
==============

``make checks`` ran once inside ``make signoff``:

- ``check-scan``: 8 chains of 1,401 to 1,449 flops, 0 bad bits, and each of the 32 register-file
  clock pins 1,513 rising edges over the 1,513 shift clocks. PASS.
- ``check-xcheck``: no unknown output sample after reset. PASS.
- ``check-slvt``: 24.78% SLVT after synthesis and 11.47% on the final layout. PASS.
- ``check-rc``: 5 of 14 figures outside 5% (M3 R +7.50%, M3 C +12.10%, M6 R +17.29%, M6 C
  +14.46%, M7 R +10.51%), as in r24. FAIL, listed (``rc_correlation``, ``project_checks_1_3``).
- ``check-stage-wns``: 0 endpoints cleared at global route that fail at sign-off. PASS.
- ``check-lanes2``: 0 errors, 99.86% on the workload. PASS.
- ``check-gating``: 0 idle reads on the patched RTL in each of the 12 runs, 91 first-clock reads
  that serve a quad, each run equal to the base RTL's. PASS.
- ``check-views``: 0 of 52 port groups off at SS, TT and FF, the clock latencies within 5 ps, the
  LEF, netlist, SPEF and GDS consistent, and all 24 SDC slack items within 2 ps of the sign-off:
  at SS 154.32 against 154.12 ps (functional output setup) and 3012.76 against 3012.97 ps (shift
  setup), the two that r24 missed; the largest gap 1.25 ps, at TT in both modes. PASS.
- ``check-spares``: base, a whole free group within 18.90 um of every row site and each type
  within 17.66 to 18.50 um; ECO layout, the AND2 with ``spare_36_and2`` spent at 28.43 um and a
  whole free group at 29.46 um (reported), every other type within 18.50 um. PASS.
- ``check-clock-estimate``: global route -0.1 ps mean and 10.1 ps spread. PASS.

So ``make signoff`` exited with an error on ``check-rc`` alone, after both sign-offs passed.

Not run or unchecked
====================

- ``make model``: the protocol models have not changed.
- An IR sweep over bump landing phases on the routed layout.
- No second fix was made on the ECO layout, so the restored ``dont_touch`` marks have not served
  a fix, and the 51 other cells whose marks the DEF loses stay unmarked.
- ``make check-scan`` ran on the base's final netlist only, in zero-delay simulation.
- The stages up to routing, the route stage's extraction and the timing ECO still leave the vias
  out (run r25 measured what that costs on this layout).
- The view check compares SPEF by net capacitance only; the resistance totals above were taken
  by a short script outside the checks.
