====================
r24: release run 1.3
====================

Run r24 is the release run of release 1.3: the RTL and the ECO patch of release 1.2, laid out
again with the clock tree of leaves of at most 32 registers and 60 um between tree cells, the
port-skew stops at the clock and route stages, global routes timed from the extraction rules and
the route stage's hold repair limited to endpoints under the margin. A fresh clone of commit
e292409 was built into an empty build folder with ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=6`` (about 87 minutes). The target signs off the base as ``rop``, makes the ECO on its
final database, signs the result off as ``rop_eco``, writes the hand-off views from it and runs
the project's checks. Then ``signoff run signoff/rop.toml --release --out
build/signoff/release_rop`` and the same for ``signoff/rop_eco.toml`` (``--out
build/signoff/release_rop_eco``) were run on the same build.

::

    SIGNOFF PASS rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first two lines are ``make signoff``'s, the last two ``--release``'s. The release run of
``rop`` started while ``make signoff`` was still signing off the base, once the base's final
layout was written, and took about 49 minutes beside it; that of ``rop_eco`` started while the
ECO layout's sign-off was under way and took about 49 minutes as well.

``runs/r24_release_excerpt.txt`` holds the verdict lines and the key items of all four runs.

Commit e292409 changes the flow from the clock stage on, and the technology set-up only in the
correlation factors, which no stage before the route stage's R/C table reads. Synthesis gave
47,562 cells, as in r23. The synthesized netlists and placements of r23 and r24 were not
compared file by file, since r23's build folder was not kept.

Clock tree and port skew
========================

The clock stage built the ``clk`` tree with 539 buffers, 453 of them leaf buffers, over 9,871
sinks, and the ``ring_clk`` tree with 76. The final netlist holds 615 clock buffers against
1,597 in r23, and the register tree has one delay stage ahead of its root in place of two. The
stage's own figures:

::

    [INFO CTS-0901]  Latency 237.7 - 260.6 ps, skew 22.9 ps, largest slew at a register 44.7 ps, wire 23557 um
    port_skew_clk_ss_ps 24.8 at u_back.g_lane[1].u_lane.b2_depth[22]$_DFF_P_/CLK (9810 port registers, mean arrival 272.9, limit 25)
    port_skew_clk_ff_ps 23.7 at u_back.g_lane[1].u_lane.b2_depth[22]$_DFF_P_/CLK (9810 port registers, mean arrival 164.1, limit 25)

The route stage's check on the extraction of the detailed route:

::

    port_skew_clk_ss_ps 19.3 at u_back.g_lane[1].u_lane.b2_depth[22]$_DFF_P_/CLK (9810 port registers, mean arrival 273.2, limit 40)
    port_skew_clk_ff_ps 19.4 at u_back.g_lane[0].u_lane.b2_negative[0]$_DFF_P_/CLK (9810 port registers, mean arrival 164.2, limit 40)

The sign-off of ``rop`` measured 23.0 ps at SS, 23.7 ps at TT and 23.8 ps at FF, every time at
``u_back.g_lane[0].u_lane.b2_negative[0]``, with 0 of the 9,810 port registers over 45.45 ps.
The clock stage passed its 25 ps stop by 0.2 ps at SS. The register that the sign-off of
release 1.2's development base named, ``u_back.g_lane[1].u_lane.b2_product_low[43]``, arrived
12.6 ps after the mean on the route's extraction at SS (285.8 against 273.2 ps), where it had
been 51.0 ps after it in that sign-off.

The slew at the register clock pins grew with the larger leaves, 43.1 ps at TT against 26.3 ps
in r23 (60 ps allowed), and the clock network draws 5.68 mW against 6.47 mW.

Clock estimate and hold
=======================

``make check-clock-estimate`` compared the arrivals of the 9,870 registers of ``clk`` at SS with
the route stage's extraction:

::

    stage            registers    mean  spread     sd     min     max  limit
    clock_placement       9870    +0.5    32.9    5.0   -23.6    +9.3
    clock_trial_route      9870    -0.3     9.4    1.3    -3.3    +6.2
    global_route          9870    -0.1    10.1    1.3    -3.4    +6.7  mean within 10, spread within 20

The global route, now timed from the extraction rules, lies -0.1 ps from extraction on average
with a spread of 10.1 ps, against +14.1 ps and 29.7 ps on r23's layout from the layer values. The
placement estimate still reads 363 registers more than 15 ps early, up to 23.6 ps, all of them
B2 registers behind the gated trunks.

Hold cells by stage, from the logs (``Inserted N hold buffers``):

.. list-table::
   :header-rows: 1

   * - Stage
     - r23
     - r24
   * - clock stage, during setup repair
     - 15
     - 5
   * - clock stage, on the placement estimate
     - 5,569
     - 4,543
   * - clock stage, on the trial route
     - no trial route
     - 2,135
   * - route stage
     - 2,783 (100, 6, 54 and 2,623)
     - 13 (1 and 12)
   * - timing ECO between route and finish
     - 1
     - 0 (nothing to fix)

The route stage found 11 endpoints under its 6 ps margin on the global route and padded those
alone. The clock stage's second repair adds hold cells that r23's route stage added, and the
block ends with 56,624 placed cells against 59,215.

The stage WNS at SS, without margins, against the sign-off's +30.0 ps: clock stage +43.6 ps,
global route +25.6 ps, route +27.7 ps. No endpoint that met its margin at global route fails at
sign-off. The timing ECO between route and finish found no violation in its 6 sessions and wrote
the routed database through unchanged. It read the shift mode's hold at FF as +0.2 ps, where the
sign-off reads +3.8 ps.

The metal-only ECO
==================

The edit found the three nets by name and took the spare and2 of group 36, as in r23:

::

    eco: net pipe_ren, driver _069527_/Y, 3 loads
    eco: net rd_needs_tile, driver _069355_/Y, 1 loads
    eco: net u_tiles.u_ctrl.quad_ok, driver _069725_/Y, 1 loads
    eco: centre of 5 pins at (85.76, 82.16) um
    eco: spare spare_36_and2 (AND2x2_ASAP7_75t_L) of 60 groups, 6.46 um from the centre, inputs on spare_36_low

The scratch layout held the other 60,610 nets as special wiring, 711 of their shapes widened to
the clock rule's spacing (1,780 in r23, with the larger clock tree). The global route gave 48 um,
and the detailed route 37 um with 77 vias and no violation on a changed net. The 691 violations
among the widened held wiring were the same before and after the route. On the final layout the
design rule check found 0 violations, the wiring check 0 faults, the antenna check 0 and the
check of the non-default rule 0 places. The comparison with the start passed with 5 of 5 changed
nets differing and 1 net added (60,614 to 60,615).

The final session marked the spare gates again and the finish session read the marks back from
the written database:

::

    eco final: 839 of 840 spare gates and 60 tie nets dont_touch, spent: spare_36_and2
    eco finish: 839 spare gates and 60 nets dont_touch

The sign-off of ``rop_eco`` compared the result with the base's final DEF. ``base_layers``,
``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` had 0 changes, no cell was
added, removed, moved or resized, and 4 nets were rerouted, none beyond the ECO's, so all 9 goals
passed. Its ``equiv`` check proved the ECO's netlist equal to the patched RTL's synthesized
netlist (``make eco-synth``, 46,310 cells by its own count, 46,294 by the sign-off's), and its
``rtl`` check equal to the patched RTL, with 832 of 36,448 compare points resting on random
cycles (831 in ``rop``).

The ECO stage's timing of the base and of the result, each mode and corner in a session of its
own with the router's extraction:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, base / ECO (ps)
     - Hold WNS, base / ECO (ps)
   * - func FF
     - +219.2 / +219.2
     - +5.4 / +5.4
   * - func TT
     - +168.6 / +168.6
     - +10.1 / +10.1
   * - func SS
     - +27.7 / +27.7
     - +19.6 / +19.6
   * - shift FF
     - +3464.7 / +3464.7
     - +0.2 / +0.2
   * - shift TT
     - +3310.2 / +3310.1
     - +6.0 / +6.0
   * - shift SS
     - +3019.8 / +3019.8
     - +13.9 / +13.9

No session found a slew, capacitance or fanout violation. The steps took 3.8 s for the edit,
9.7 s for the held DEF, 20.3 s for the scratch route, 6.7 s for the splice, 1.5 s for the final
database, 12.0 s for the finish session, 8.4 s for the comparison, 18.0 s for the GDS and 126 s
for the 12 timing sessions.

Results
=======

Figures of run r24 against run r23, both from the sign-off of ``rop`` unless a source is named.
Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r24
   * - Power on the workload at TT, ``rop`` / ``rop_eco``
     - 104.05 / 104.05 mW
     - 103.16 / 103.16 mW
   * - Register files; clock network
     - 71.1 mW; 6.47 mW
     - 71.1 mW; 5.68 mW
   * - Clock buffers
     - 1,597
     - 615
   * - Setup WNS, func SS
     - +28.6
     - +30.0
   * - Setup WNS, shift SS
     - +3059.7
     - +3013.0
   * - Hold WNS, func SS
     - +17.7
     - +18.3
   * - Hold WNS, func FF and shift FF
     - +4.4
     - +3.8
   * - Port skew of ``clk``, SS / FF (sign-off)
     - 23.7 / 24.0 ps
     - 23.0 / 23.8 ps
   * - Clock slew at the registers, TT
     - 26.3 ps
     - 43.1 ps
   * - Clock skew (sign-off)
     - not recorded here
     - 39.7 ps
   * - Static IR drop, VDD / VSS
     - 1.16% / 0.92%
     - 1.15% / 0.92%
   * - Cell area; wire length (``rop``)
     - 8,853.4 um2; 434,511 um
     - 8,616.8 um2; 428,829 um
   * - Placed cells
     - 59,215
     - 56,624
   * - Quad rate, two layers / one layer
     - 99.76% / 95.48%
     - 99.76% / 95.48%
   * - ECO: cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 4
     - 0, 0, 0, 0; 4

Stops shown failing
===================

The two port-skew stops were each seen to fail once before the release commit, on development
layouts that are not runs of their own:

- The clock stage with the clock settings of release 1.2's development base (the tree builder's
  own leaf bound of 64 registers and no distance), on the same placement with 8 threads, stopped
  at 49.7 ps (SS) and 50.6 ps (FF), at ``u_back.g_lane[1].u_lane.b2_product_low[43]``, with
  ``FLOW FAIL``.
- The route stage on r22's routed layout stopped at 43.3 ps (SS) and 45.0 ps (FF) against its
  40 ps, with ``FLOW FAIL``.

``make check-clock-estimate`` failed on r23's global-route arrivals from the layer values
(+14.1 ps, 29.7 ps).

Project checks
==============

``make checks`` ran once inside ``make signoff``:

- ``check-scan``: 8 chains of 1,402 to 1,449 flops, 0 bad bits, and each of the 32 register-file
  clock pins 1,513 rising edges over the 1,513 shift clocks. PASS.
- ``check-xcheck``: no unknown output sample after reset, in the idle and stream phases. PASS.
- ``check-slvt``: 24.78% SLVT after synthesis and 11.47% on the final layout, utilization 56.24%
  at the start and 59.76% at the end. PASS.
- ``check-rc``: 5 of 14 figures outside 5% (M3 R +7.50%, M3 C +12.10%, M6 R +17.29%, M6 C
  +14.46%, M7 R +10.51%). FAIL, listed.
- ``check-stage-wns``: global route -4.3 ps, route and ECO -2.3 ps from the sign-off's +30.0 ps,
  and 0 endpoints cleared at global route that fail at sign-off. PASS.
- ``check-lanes2``: 0 errors, 99.86% on the workload. PASS.
- ``check-gating``: 0 idle reads on the patched RTL in each of the 12 runs, 91 first-clock reads
  that serve a quad, each run equal to the base RTL's. PASS.
- ``check-views``: 0 of 52 port groups off at SS, TT and FF, the clock latencies within 5 ps, the
  LEF, netlist, SPEF and GDS consistent; 22 of 24 SDC slack items within 2 ps, and 2 off by
  2.3 ps (functional output setup at SS, 156.44 against 154.12 ps; shift setup at SS, 3010.65
  against 3012.97 ps). FAIL, listed.
- ``check-spares``: base, a whole free group within 18.90 um of every row site and each type
  within 17.66 to 18.50 um; ECO layout, one spent cell (``spare_36_and2``) as the edit's log
  names it, every type with no cell spent within 18.50 um, the AND2 at 28.43 um and a whole free
  group at 29.46 um (both reported). PASS.
- ``check-clock-estimate``: global route -0.1 ps mean and 10.1 ps spread. PASS.

Not run or unchecked
====================

- ``make model``: the protocol models have not changed.
- An IR sweep over bump landing phases on the routed layout.
- No second fix was made on the ECO layout, so the restored ``dont_touch`` marks have not served
  a fix, and the 51 other cells whose marks the DEF loses stay unmarked.
- ``make check-scan`` ran on the base's final netlist only, in zero-delay simulation.
- The view writer's new failure paths were not seen to fail.
- The development figures of the trials and of the stops shown failing ran outside this run and
  are not repeated here.
