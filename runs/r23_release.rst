====================
r23: release run 1.2
====================

Run r23 is the release run of release 1.2: the base layout with spare cells (``rop``) and the
metal-only ECO on it (``rop_eco``). A fresh clone of commit 8942081 was built into an empty
build folder with ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` (82 min 14 s). The
target signs off the base as ``rop``, makes the ECO on its final database, signs the result off
as ``rop_eco``, writes the hand-off views from it and runs the project's checks. Then ``signoff
run -j 4 signoff/rop.toml --release --out build/signoff/release_rop`` and the same for
``signoff/rop_eco.toml`` (``--out build/signoff/release_rop_eco``) were run on the same build.

::

    make signoff, rop:              SIGNOFF PASS rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff, rop_eco:          SIGNOFF PASS rop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff --release, rop:         SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff --release, rop_eco:     SIGNOFF PASS rop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs took 43 min 3 s (``rop``, beside the end of the ``make signoff`` run) and
37 min 36 s (``rop_eco``). The ``make signoff`` target exited with an error, because two of the
project's own checks failed (below).

``runs/r23_release_excerpt.txt`` holds the verdict lines and the key items of all four runs.

Run r22 was the first release run, on commit 1028a8c. It was stopped during the sign-off of
``rop``, because a development build of the same commit, whose final DEF was byte for byte r22's
(SHA-256 ``6ba7c3ee3b19``), had failed the sign-off's ``clocks`` check. Commit 8942081 differs
from 1028a8c in the clock stage's leaf clusters and in the tools notes.

Port skew
=========

On the layout of commit 1028a8c, in the sign-off of the development build, the port skew of
``clk`` in the functional mode was 51.1 ps at SS, 51.4 ps at TT and 52.7 ps at FF against the
45.45 ps allowed, with 180 to 221 of the 9,810 port registers over. All 180 registers over at SS hang on four leaf nets of the gated clock of
``u_back.u_gate_b2``, and the latest, ``u_back.g_lane[1].u_lane.b2_product_low[43]``, was
clocked at 341.3 ps against a mean of 290.3 ps. One leaf of the B2 registers took 46 sinks over
23 x 22 um, 78 um of wire and 85 ps at SS after routing, against 45 ps for its neighbours. In run
r20 the latest port register was behind the same gate, at 314.9 ps.

The clock stage did not show it. Its own report counts the port registers without those that
``scan_en`` reaches, 3,065 registers with 8.2 ps of skew at SS, while the sign-off's functional
mode counts ``scan_en``'s registers as port registers too (9,810). The shift mode, in which
``scan_en`` is constant, counts 3,064.

Commit 8942081 bounds the span of a leaf buffer's sinks to 15 um (``clock_leaf_diameter``). In
r23 the port skew is 23.7 ps at SS and 24.2 ps at FF, and the clock stage built the register tree
with two delay stages ahead of its root in place of three.

The base with spare cells
=========================

Synthesis kept 1,762 nets by name, ``quad_ok`` among them, and left 27 broadcast nets free. It
gave 47,578 cells by its own count and 47,562 by the sign-off's, against 44,663 in r20 on the same
RTL. Placement put 60 groups of 15 spare cells, 900 cells, 8 of the groups in the pin channels,
and its sampled farthest row site lay 18.95 um from a whole group. The global route ended without
overflow after 7 extra rounds, and the timing ECO between route and finish added one hold cell
(``hold12857``) for the shift mode's hold of -0.7 ps at FF. The final layout has 59,215 cells,
with the tree, repair, hold, tap and spare cells. Its final DEF has SHA-256 ``37f994615118`` and
its netlist ``daf5355937af``.

The metal-only ECO
==================

The edit found the three nets by name and took the spare and2 of group 36:

::

    eco: net pipe_ren, driver _069527_/Y, 3 loads
    eco: net rd_needs_tile, driver remap2854/Y, 1 loads
    eco: net u_tiles.u_ctrl.quad_ok, driver _069725_/Y, 1 loads
    eco: centre of 5 pins at (85.69, 82.06) um
    eco: spare spare_36_and2 (AND2x2_ASAP7_75t_L) of 60 groups, 6.63 um from the centre, inputs on spare_36_low

The five changed nets were ``pipe_ren`` (4 pins), ``rd_needs_tile`` (3), ``u_tiles.u_ctrl.quad_ok``
(3), ``spare_36_low`` (24) and the new ``eco_pipe_ren_spent`` (1 pin, no wire). The scratch layout
held the other 63,195 nets as special wiring, 1,780 of their shapes widened to the clock rule's
spacing. The global route gave 47 um, and the detailed route 37 um with 85 vias and no violation
on a changed net. The 1,735 violations among the widened held wiring were the same before and
after the route. On the final layout the design rule check found 0 violations, the wiring check 0
faults, the antenna check 0 and the check of the non-default rule 0 places. The comparison with
the start passed with 5 of 5 changed nets differing and 1 net added (63,199 to 63,200).

The sign-off of ``rop_eco`` compared the result with the base's final DEF. ``base_layers``,
``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` had 0 changes, no cell was
added, removed, moved or resized, and 4 nets were rerouted, so all 9 goals passed. Its ``equiv``
check proved the ECO's netlist equal to the patched RTL's synthesized netlist (``make
eco-synth``, 46,310 cells by its own count), and its ``rtl`` check equal to the patched RTL, with
829 of 36,448 compare points resting on random cycles as in ``rop``.

Timing of both layouts by the ECO stage, each mode and corner in a session of its own with the
router's extraction:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, base / ECO (ps)
     - Hold WNS, base / ECO (ps)
   * - func FF
     - +212.5 / +212.5
     - +5.3 / +5.3
   * - func TT
     - +156.4 / +156.4
     - +11.2 / +11.2
   * - func SS
     - +29.9 / +29.9
     - +18.4 / +18.4
   * - shift FF
     - +3479.5 / +3479.2
     - +5.0 / +5.0
   * - shift TT
     - +3334.3 / +3334.0
     - +11.2 / +11.2
   * - shift SS
     - +3067.2 / +3066.8
     - +18.4 / +18.4

No session found a slew, capacitance or fanout violation. The stage's steps took 2.4 s for the
edit, 9.9 s for the held DEF, 20.1 s for the scratch route, 4.4 s for the splice, 13.1 s for the
final database, netlist and parasitics, 5.4 s for the comparison, 15.9 s for the GDS and 78 s for
the 12 timing sessions.

Results
=======

Figures of both configurations in r23 against run r20. Slack is the sign-off's, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (release 1.1)
     - r23 ``rop``
     - r23 ``rop_eco``
   * - Setup WNS, func at SS / TT / FF
     - +35.0 / +162.3 / +211.0
     - +28.6 / +156.2 / +213.8
     - +28.6 / +156.2 / +213.8
   * - Setup WNS, shift at SS / TT / FF
     - +3070.1 / +3336.1 / +3482.2
     - +3059.7 / +3324.6 / +3472.2
     - +3059.4 / +3324.3 / +3472.0
   * - Hold WNS, both modes, at SS / TT / FF
     - +16.6 / +9.6 / +3.0
     - +17.7 / +10.4 / +4.4
     - +17.7 / +10.4 / +4.4
   * - Power on the workload at TT (target at most 103.9 mW)
     - 102.9 mW
     - 104.05 mW
     - 104.05 mW
   * - of it in the register files; in the clock network
     - 71.1 mW; 5.6 mW
     - 71.1 mW; 6.5 mW
     - 71.1 mW; 6.5 mW
   * - Static IR drop, worst rail
     - 1.16% (8.13 mV)
     - 1.16% (8.09 mV)
     - 1.16% (8.09 mV)
   * - Port skew of ``clk``, worst corner (at most 45.45 ps)
     - 26.4 ps
     - 24.2 ps
     - 24.2 ps
   * - Worst clock-pin slew at TT (at most 60 ps)
     - 41.3 ps
     - 26.3 ps
     - 26.3 ps
   * - Macro clock lead, FF / SS (clock stage)
     - 69.9 / 125.5 ps
     - 64.5 / 116.0 ps
     -
   * - Clock buffers in the final netlist
     - 615
     - 1,597
     - 1,597
   * - Sustained quad rate, two layers / one layer
     - 99.76% / 95.48%
     - 99.76% / 95.48%
     - 99.76% / 95.48%
   * - Cells after synthesis (the sign-off's count)
     - 44,663
     - 47,562
     - 46,294 (patched RTL)
   * - Cells placed, SLVT share
     - 53,685, 12.6%
     - 59,215, 10.8%
     - 59,215
   * - Die area
     - 23,272.0 um2
     - 23,272.0 um2
     - 23,272.0 um2
   * - Farthest row site from a whole spare group (at most 20 um)
     - no spare cells
     - 18.90 um
     - 18.90 um
   * - ECO: cells added, removed, moved, resized; nets rerouted
     - no ECO
     -
     - 0, 0, 0, 0; 4
   * - Global-route R/C figures outside 5%
     - 3 of 14
     - 4 of 14
     -
   * - Coverage, lines and branches; mutants
     - 99.8%, 99.3%; 30 of 30, 20 of 20
     - 99.8%, 99.3%; 30 of 30, 20 of 20
     - 99.8%, 99.3%; 30 of 30, 20 of 20

The power target of release 1.2 is missed by 0.15 mW in both. The register files draw what they
drew in r20, and the rest of the block about 1.1 mW more, 0.9 mW of it in the clock network,
whose leaves now span at most 15 um. The development build of commit 1028a8c, with the wider leaves,
read 103.7 mW. ``signoff/pending`` lists the miss as ``block_power_1_2``.

Project checks
==============

Scan shift, the four-state reset check, the SLVT share (10.8% at the end, 24.8% after
synthesis), stage WNS, the two-lane bench (99.86%), the gating check on both RTLs and the spare
reach pass. The R/C correlation and the view check fail, so the ``make signoff`` target exited
with an error after both sign-offs had passed.

The gating check on the RTL of release 1.1 counted 13,600 idle reads over the 12 bench runs,
3,498 of them in ``blend``, and 96 reads in the first clock of READY, 5 of them idle. On the
patched RTL it counted no idle read and 91 reads in the first clock of READY, each serving the
quad at RD, with the clocks and the mean duty of 30.07% unchanged run by run. The 91 against the
target of 96 stands in ``signoff/pending``.

``make check-spares`` read 60 whole groups and 18.90 um on both layouts, at the row site (70.50,
88.16) um. It counts ``spare_36_and2``'s group as whole on the ECO layout, although that and2 is
spent. A probe on a copy of the ECO's DEF with that cell renamed, so that group 36 counts as
broken, gave 29.46 um and 15,596 of the 1,132,986 row sites beyond 20 um. The check is not
changed here, and the weakness is listed.

The R/C correlation misses 5% on 4 of 14 figures of the base (M2 C -10.1%, M6 R +20.5%, M6 C
+20.5%, M7 R +15.7%), one more than r20 on the release 1.1 placement. ``signoff/pending`` lists
it with these figures.

The view check failed on one port group of two models:

::

    scan_in              setup       286.1      280.7     -5.4 FAIL
    model_SS_port_groups_off 1 =0 of 52 (+-5 ps) FAIL
    scan_in              setup       361.9      356.8     -5.0 FAIL
    model_TT_port_groups_off 1 =0 of 52 (+-5 ps) FAIL
    check_views: FAIL (2 misses)

The models give ``scan_in`` less setup slack than the flat block, 5.4 ps at SS and 5.0 ps at TT
(4.4 ps at FF), so they are pessimistic there. In r20 the same group was the worst at 4.7 ps. The
cause was not looked into in this run, and ``signoff/pending`` lists it as ``views_model``. The reset pins
land within 3.7 ps, the clock insertion of each model within 0.4 ps of the flat block, and the
SDCs of both modes within 0.7 ps of the sign-off's WNS at every corner.

Stage WNS against the sign-off of ``rop``: global route -1.6 ps, route -3.8 ps and the timing ECO
-4.7 ps, and no endpoint that met its margin at global route fails at sign-off.

The landing checks (``.ci/run``) passed 6 of 6 on commit 8942081 in a fresh clone with an empty
home folder (13 min 10 s).

Not run or unchecked
====================

- ``make model``: the protocol models have not changed.
- An IR sweep over bump landing phases on the routed layout.
- No simulation raises ``scan_mode``, so the macro gates' test enable is checked only by the
  sign-off's timing of the shift mode.
- No fix was made on the ECO layout, so no run shows a second fix on a database read back from
  the ECO's DEF, which lacks the spares' ``dont_touch`` marks.
- The view check's ``scan_in`` miss was not traced to its path.
