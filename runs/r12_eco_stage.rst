=====================================
r12: the ECO stage on a routed layout
=====================================

The ECO stage (``make eco``, ``flow/eco.tcl``) sits between the route and finish stages, and
finish now reads ``build/rop/eco/eco.odb``. It times the routed layout with extracted parasitics
and the sign-off's constraints, in a session of its own for each mode (func, shift) and corner
(SS, TT, FF), and lists every endpoint that misses setup or hold and every pin over its slew,
capacitance or fanout limit. Where none of the six sessions finds one, ``route.odb`` is copied
through and nothing is repaired or routed. Otherwise one session with all six scenes runs
``repair_design``, setup and hold repair and, for hold endpoints that the repair leaves, a
``BUFx2_ASAP7_75t_R`` in front of the pin. Every cell that the repair left as it was is locked
around ``detailed_placement``, the wires of each net whose pins or cells changed are destroyed,
and the nets are routed again by incremental global routing and ``detailed_route``, with the
DRC and antenna checks of the route stage. The six sessions then time ``eco.odb`` again, and
``build/rop/eco/reports/eco.txt`` gives both readings and the cells changed. The stage fails if
a violation is left.

All runs were made on commit 587f930 with ``BACK_THREADS=4``, on the route stage's database of a
full build of commit d367892 copied into this build folder, and ``make -o
build/rop/route/route.odb eco`` so that make took that database as given. The sign-off of that
full build ended in SIGNOFF FAIL on mutants, gatesim and rtl, and passed slack and electrical.

One corner a session
====================

The constraints take each port budget from the register nearest the mean clock arrival, chosen
over all loaded corners. A trial session with all six scenes read setup at FF as +211.3 ps where
the FF session alone read +205.5 ps, so the stage judges one corner a session, as the sign-off
and the hand-off views do. The register that the router's sessions choose also differs from the
sign-off's own, which moves port paths:

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference register of ``clk``, stage sessions
     - Reference register of ``clk``, sign-off
   * - SS
     - ``u_front.g_lane[0].u_lane.f7_argument[10]``
     - ``u_tiles.u_rsp_fifo.g_entry[7].value[8]``
   * - TT
     - ``u_front.g_lane[0].u_lane.f7_argument[10]``
     - ``u_back.g_lane[1].u_lane.b2_product_low[37]``
   * - FF
     - ``u_tiles.u_rsp_fifo.g_entry[2].value[0]``
     - ``u_front.g_lane[2].u_lane.f7_z[7]``

On the reference route the stage's readings against the sign-off of the same layout were:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Stage, SS / TT / FF
     - Sign-off, SS / TT / FF
   * - Setup, func
     - +38.1 / +159.6 / +205.5
     - +38.1 / +152.6 / +204.2
   * - Hold, func
     - +18.1 / +10.4 / +5.3
     - +17.9 / +9.3 / +3.7
   * - Setup, shift
     - +3099.3 / +3358.6 / +3490.2
     - +3081.6 / +3335.1 / +3470.4

The sign-off's worst TT setup path starts at the port ``l2_rsp_valid``, whose budget counts from
the reference register, the likely source of those 7 ps. Hold reads up to 1.6 ps better in the stage (0.2 ps at SS), on paths between registers. The sign-off's
extraction sets via resistances that the router's extraction, called as in the route stage, does
not have; that is the likely cause and was not tested.

Nothing to fix
==============

On the reference route the stage took 1 min 26 s and ended with:

::

    eco: nothing to fix in 6 timing sessions, the routed database is written through unchanged
    Nothing to fix: no violation in the 6 timing sessions of the routed layout.
    cells changed: 0 (0 added, 0 resized, 0 moved, 0 removed)
    eco_violations_after 0 =0 PASS

``cmp`` found ``eco.odb`` equal to ``route.odb``. Its setup table, with the other stages' tables
of the full build and its sign-off report, passed the stage WNS check with an ``eco`` row of
+38.1 ps, 0.0 ps from sign-off.

Planted violations
==================

A copy of the reference route was given real violations by this script, run with the route
stage's environment and ``STAGE_INPUT`` at the reference database. Threshold swaps, and INVx1 to
INVxp33, keep every cell's width and pins, and ``drt::check_drc`` found no marker on the result.

.. code-block:: tcl

    source $::env(FLOW_DIR)/setup.tcl
    foreach lib $tech(lib,FF) { read_liberty $lib }
    define_scene ss -liberty $tech(lib,SS)
    define_scene ff -liberty $tech(lib,FF)
    set ::clock_tree_built 1
    read_constraints 0
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $tech(platform)/rcx_patterns.rules
    set block [ord::get_db_block]

    # one threshold step: -1 slower (SL to L, L to R), +1 faster
    proc step {inst direction} {
        regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> stem flavour
        set order {R L SL}
        set index [expr {[lsearch $order $flavour] + $direction}]
        if {$index < 0 || $index > 2} return
        set master [[ord::get_db] findMaster $stem[lindex $order $index]]
        puts "edit [$inst getName] [[$inst getMaster] getName] -> [$master getName]"
        $inst swapMaster $master
    }
    proc inst_of {pin} {
        return [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    }

    # worst setup path at SS: its gates one step slower, in path order, until it misses by 30 ps
    set end [lindex [find_timing_paths -path_delay max -scenes ss -group_path_count 1 -sort_by_slack] 0]
    set done {}
    foreach point [get_property $end points] {
        set inst [inst_of [get_property $point pin]]
        if {$inst in $done || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} continue
        lappend done $inst
        step $inst -1
        if {[worst_slack -max -scene ss] < -30} break
    }

    # three worst hold paths of each group at FF: launching flop one step faster, the capturing flop's leaf buffer one slower
    foreach end [find_timing_paths -path_delay min -scenes ff -group_path_count 3 -sort_by_slack] {
        step [inst_of [get_property $end startpoint]] 1
        set clock_pin [get_pins [get_full_name [[get_property $end endpoint] instance]]/CLK]
        step [inst_of [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]] -1
    }

    # the two INVx1 with the slowest output edge at SS: down to INVxp33
    set inverters {}
    foreach inst [$block getInsts] {
        if {[regexp {^INVx1_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour] && ![$inst isDoNotTouch]} {
            lappend inverters [list [get_property [get_pins [$inst getName]/Y] slew_max] $inst $flavour]
        }
    }
    foreach row [lrange [lsort -real -decreasing -index 0 $inverters] 0 1] {
        lassign $row slew inst flavour
        set master [[ord::get_db] findMaster INVxp33_ASAP7_75t_$flavour]
        puts "edit [$inst getName] [[$inst getMaster] getName] -> [$master getName]"
        $inst swapMaster $master
    }
    puts [format "after: setup %.1f ps at ss, hold %.1f ps at ff" [worst_slack -max -scene ss] [worst_slack -min -scene ff]]
    write_db $::env(OUT)

It changed 24 cells: 12 gates of the path into ``u_front.g_lane[0].u_lane.f2_range[10]``, five
scan flops to SLVT, five clock buffers to RVT and the two inverters. The stage took 2 min 47 s on
the result, 24 s of it in detailed routing, and ``eco.txt`` read:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Before: WNS, TNS (ps), endpoints
     - After: WNS, TNS (ps), endpoints
   * - func SS setup
     - -32.4, -435.4, 32
     - +4.6, 0, 0
   * - func SS hold
     - -3.0, -7.1, 4
     - +11.2, 0, 0
   * - func TT hold
     - -2.9, -11.2, 6
     - +5.5, 0, 0
   * - func FF hold
     - -3.7, -16.8, 6
     - +2.2, 0, 0
   * - shift SS, TT, FF hold
     - as in func
     - as in func
   * - max slew, SS and TT, both modes
     - 4 pins each
     - 0
   * - max capacitance, max fanout
     - 0
     - 0

TT setup went from +143.6 to +152.6 ps and the other setup figures moved by under 0.2 ps. The
repair resized the two inverters to ``INVx1_ASAP7_75t_SL`` (``repair_design``), changed six gates
of the late path (five threshold swaps and ``remap3216`` from AO221x2 to AO221x1), and put one
``HB1xp67_ASAP7_75t_R`` on each of the six failing scan inputs. No cell moved. 38 nets were
routed again, and the detailed router cleared up to 147 markers over its passes and ended with
none.

The sign-off was run with ``--only`` on both layouts after the finish stage, the planted one by
hand with ``STAGE_INPUT`` at it:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Planted, stage
     - Planted, sign-off
     - Repaired, stage
     - Repaired, sign-off
   * - Setup, func SS
     - -32.4 (32 ends)
     - -31.8 (28 ends)
     - +4.6
     - +7.0
   * - Hold, SS
     - -3.0 (4 ends)
     - -4.0 (4 ends)
     - +11.2
     - +10.9
   * - Hold, TT
     - -2.9 (6 ends)
     - -4.4 (6 ends)
     - +5.5
     - +4.9
   * - Hold, FF
     - -3.7 (6 ends)
     - -5.1 (6 ends)
     - +2.2
     - +0.8
   * - Slew, SS and TT
     - 4 pins
     - 4 pins
     - 0
     - 0

On the repaired layout slack (36 items), electrical (13), routing (6) and placement (4) passed,
and antenna was N/A because the kit has no antenna rules.

Trials and probes
=================

Without the tools hook (``tools/eco_repair.tcl``) the same stage added 674 hold buffers for the
six failing endpoints, because the router's hold repair at a margin of 0 also pads endpoints that
meet hold. It changed 712 cells and routed 1,431 nets again, and ended clean. With the hook,
hold repair pads only the failing endpoints, 6 ps past zero.

With hold repair held to no fixes (``-max_iterations 0`` in a copy of the hook outside the
repository), the stage's own round put a ``BUFx2_ASAP7_75t_R`` in front of each of the six scan
inputs, and the repair session read the same hold slack after routing as in the run above. The
timing sessions were not run on that layout.

The timing sessions were run once with a copy of the functional constraints that added
``set_max_transition 60``, ``set_max_capacitance 8`` and ``set_max_fanout 20``. They listed
73,158 slew, 5,483 capacitance and 1,084 fanout pins, each equal to the timer's own count, which
the session checks. The report was seen to fail twice: with the planted layout's tables given as
the tables after the ECO (``eco_violations_after 80 =0 FAIL``), and with the repaired run's
changed cells given beside the reference route's tables (``nothing was to be fixed, yet 14 cells
changed``).

What was not run or did not pass
=================================

The sign-off's equiv check failed on the repaired layout with 24 registers of ``u_tiles.u_ctrl``
(``pend_kind``, ``pend_surface``, ``pend_tile`` and others). Run alone (``--only equiv``) on the reference route,
whose final netlist is byte for byte the one that passed equiv in the full build, it failed with
the same 24 registers, so these ``--only`` runs say nothing of the ECO's netlist either way. A
comparison of the repaired and reference final netlists found only the threshold swaps, the
AO221 size and the six buffers on scan inputs, none of them in the combinational fan-in of those registers.

No whole sign-off was run on the repaired layout, so drc, lvs, gatesim, power and ir were not
judged there, and ``make signoff`` was not run from an empty build with the stage in place. The
order route, ECO, finish and GDS was read from a dry run of ``make gds``.

The stage read hold up to 1.6 ps more optimistically than the sign-off in these runs, so an
endpoint that it reads at +1 ps can fail there; the repaired layout's worst FF hold was +2.2 ps in the stage
and +0.8 ps at sign-off, on an endpoint that the ECO had not touched. Port paths read apart by up
to 7 ps for the reason above. The repair session sees all six scenes at once, so its own port
budgets take the reference register of all corners, and the sessions after it judge.
