==========================================
r21: the metal-only ECO of release 1.2
==========================================

Release 1.2 makes ``pipe_ren`` the AND of ``rd_needs_tile`` and ``u_tiles.u_ctrl.quad_ok`` on a
spare and2 of the release 1.2 base layout, with no cell added, removed, moved or resized and no
other net's wiring touched. ``make eco-fix`` does it in the steps that the flow notes give
(*pileus-ROP flow bring-up*, Metal-only ECO). The fix was run on commit 1b68272, and the runs
without spares on commits a589edb to 58b73a6, whose stage differs only in the checks added in
between. Every run had 4 threads and a copy of a final layout put in ``build/rop/final`` by hand.

The fix on the base with spares
===============================

The base layout of release 1.2 has 60 spare groups and 62,400 nets. Its tie nets are named
``spare_<group>_low``. An earlier copy of the same layout, with the tie nets named
``spare_<group>_tie``, gave the same edit, routes and timing. The edit log read:

::

    eco: net pipe_ren, driver _069527_/Y, 3 loads
    eco: net rd_needs_tile, driver _069355_/Y, 1 loads
    eco: net u_tiles.u_ctrl.quad_ok, driver _069725_/Y, 1 loads
    eco: centre of 5 pins at (85.83, 82.10) um
    eco: spare spare_36_and2 (AND2x2_ASAP7_75t_L) of 60 groups, 6.45 um from the centre, inputs on spare_36_low

The five changed nets were ``pipe_ren`` (4 pins), ``rd_needs_tile`` (3), ``u_tiles.u_ctrl.quad_ok``
(3), ``spare_36_low`` (24) and the new ``eco_pipe_ren_spent`` (1 pin, no wire). The scratch layout
held the other 62,396 nets as special wiring, 2,668 of their shapes widened to the clock rule's
spacing. Global routing gave 49 um without overflow, and detailed routing 37 um with 75 vias and
no violation that touches a changed net. The 2,395 violations among the widened held wiring were
the same before and after the route. On the final layout the design rule check found 0
violations, the wiring check 0 faults, the antenna check 0 and the spacing check of the
non-default rule 0 places. The comparison with the start read:

::

    nets: 62400 at the start, 62401 at the end, 1 added
    nets whose text differs: 5, of 5 changed
    eco_route compare: PASS

Every section of the DEF but the nets, cells and fill among them, was the start's.

Timing
------

Each mode and corner was timed in a session of its own on both layouts, with the sign-off's
constraints and the router's extraction. No repair was needed.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, base / ECO (ps)
     - Hold WNS, base / ECO (ps)
   * - func FF
     - +228.1 / +228.1
     - +3.9 / +3.9
   * - func TT
     - +171.4 / +171.4
     - +8.3 / +8.3
   * - func SS
     - +15.4 / +15.4
     - +18.2 / +18.2
   * - shift FF
     - +3458.9 / +3458.8
     - +2.6 / +2.6
   * - shift TT
     - +3293.1 / +3292.9
     - +8.3 / +8.3
   * - shift SS
     - +2993.9 / +2993.8
     - +18.2 / +18.1

TNS was 0 everywhere, and no session found a slew, capacitance or fanout violation. The worst
setup path through the new gate at SS ends at the enable of the clock gate
``u_tile_buffer.u_slot0_z3.u_rgate.g_x5.u_icg`` with +35.2 ps, where the worst through the old
driver had +202.4 ps. The new function adds the ``quad_ok`` cone in front of the gate.

Sign-off
--------

The sign-off's ``frozen`` check (``--only frozen``, on a copy of the ECO configuration with the
block's own design description, since the patched one was not built here) ran on the start and
final DEF of the base with ``spare_<group>_low`` nets, and passed in 180 s:

::

    PASS  frozen       6 of 6 items passed, 180 s

``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` had 0
changes, and 0 cells were added, removed, resized or moved. ``nets_rerouted`` was 4, not 5: the
check counts the nets whose wiring changed, and ``eco_pipe_ren_spent`` is new and has none. The
ECO configuration's goals, run with it (``--only frozen,goals``), passed the four cell counts and
failed ``nets_rerouted_beyond_eco`` at -1 (at least 0). Their bench and die area goals had no
figures in that run. Either the goal counts the four routed nets, or the spent net is counted
some other way, since the layout has no fifth net to route. The ECO configuration's goal now
counts the four nets whose wiring changes (commit 1028a8c), and in run r23 it passed.

On the earlier copy it could not run. Its netlist from the start DEF has a net and a cell both
named ``spare_0_tie``, which the check's netlist reader refuses. That is why the tie nets were
renamed.

Step times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time (s)
   * - edit session
     - 2.9
   * - scratch DEF (``held``)
     - 10.3
   * - scratch route
     - 19.1
   * - splice
     - 5.2
   * - final database from the DEF
     - 1.2
   * - final checks, netlist and parasitics
     - 12.6
   * - comparison with the start
     - 7.0
   * - GDS
     - 18.5
   * - 12 timing sessions
     - 114.4 in all, 7.1 to 12.0 each

``make eco-fix`` took 3 min 15 s from the copied base.

Mechanics on a layout without spares
====================================

Before the base with spares existed, the stage ran on a copy of an earlier full build's final
layout. It has 59,320 nets and no ICGx5 cell, so it predates the register-file clock gates of
release 1.1, and its timing at TT and FF equals that of run r12's reference route. The edit of
release 1.2 stopped on it as it should:

::

    FLOW FAIL: net pipe_ren is not in the design
    edit: 2.612 s
    make: *** [flow/eco_fix.mk:37: build/rop_eco/edit/rop.def] Error 1

Two test edits in ``tests/eco_fix/`` stood in for the fix (``make eco-fix
ECO_FIX_EDIT="tests/eco_fix/common.tcl tests/eco_fix/edit_swap.tcl"``):

.. list-table::
   :header-rows: 1

   * - Edit
     - Changed nets
     - Layout checks
     - Timing
   * - ``edit_swap.tcl``: the inputs of ``_051458_`` (NAND2) and ``_081886_`` (AND2) swapped
     - 4, with 4, 16, 17 and 20 pins, each over 62 um
     - route 332 um and 372 vias; 0 violations, faults and places; 4 of 4 nets differ
     - met everywhere, within 3.5 ps of the start
   * - ``edit_bypass.tcl``: ``rebuffer1824`` bypassed, its 8 register-file loads over 154 um moved to its input net
     - 2, with 10 pins and 1 pin
     - 0 violations, faults and places; 2 of 2 nets differ
     - fails: func SS setup -210.7 ps (8 endpoints), 2 slew and 1 capacitance pins in every session

The sign-off's ``frozen`` check, on a scratch configuration outside the repository with
``ports``, ``placement``, ``base_layers``, ``pins``, ``pin_order`` and ``outline`` kept, passed
on the swap run and on a first run that made both edits at once. Each had 0 cells added,
removed, resized or moved and ``nets_rerouted`` equal to its 4 changed nets. It was not run on
the bypass run alone.

Checks seen to fail
===================

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - edit: named nets
     - the layout without spares
     - ``net pipe_ren is not in the design``
   * - scratch route: violations of the changed nets
     - a held M1 shape planted over the ``A`` pin of ``_051458_``
     - ``2 violations of the changed nets left by the route``
   * - splice: held wiring after the route
     - the held DEF with one M3 wire moved by 36 nm
     - ``the SPECIALNETS of routed.def differ``
   * - finish: non-default rule spacing
     - the swap run before held clock wiring was widened, and again before via pads were
     - ``2 places inside a non-default rule's spacing``, both times
   * - finish: wiring
     - the swap run's final DEF with one M5 wire of ``net9`` taken out
     - ``57 wiring faults`` (the design rule check also found 2 Min Area violations)
   * - compare
     - the changed list without ``net9``; a cell moved in the final DEF
     - ``1 nets outside the changed list differ: net9``; ``section COMPONENTS differs``
   * - timing
     - the bypass run
     - ``eco_fix_violations 26 =0 FAIL``

What was not run, and weaknesses
================================

- No whole sign-off was run on the ECO's layout, and ``make signoff`` does not reach the stage.
  drc, lvs, slack, electrical, equiv and gatesim were not judged on it. The timing figures above
  are the router's extraction, not the sign-off's.
- The scratch route has no constraints, so the changed nets are routed without timing. Here the
  new nets are 37 um in all.
- The held wiring of the clock nets meets its neighbours in the scratch layout once widened, so
  the scratch check judges only violations that touch a changed net, and requires the others to
  stay as they were. The whole final layout is checked on its real shapes.
- The global router did not derate its capacity for the held wiring (0% on every layer of the
  base, 0.01% on M4 of the earlier layout), so its guides ignore congestion. For these few nets
  the detailed router closed all the same.
- The final database is read from the DEF and lacks what the DEF does not carry, such as the
  spares' dont_touch marks.
- The mechanics were shown on an earlier layout, not on release 1.1's own.
