======================================================
r14: hand-off views read back against the final layout
======================================================

The hand-off views were rebuilt with ``make views`` from the final database of the reference
build of the current design, whose sign-off gave the slack figures of r11 (setup +38.1 ps at SS,
hold +3.7 ps at FF). The sign-off of that build ended in SIGNOFF FAIL on ``gatesim``, ``mutants``
and ``rtl``, all on the ``one_layer`` bench run and the RTL comparison, while its ``slack`` check
passed with 36 items. Only its slack figures and its parasitics are used here. ``make check-views``
then read every view back, on commit 243952c, in 3 min 28 s with four timing sessions at a time.

The check holds the abstract LEF to the final DEF and to the pin plan, the netlist and each
corner's SPEF to the final ones, and the GDS to the die area. It times each corner's Liberty
model in a small wrapper with the port budgets that the flat block's own session writes out, and
compares every port group (one bus or one single port, 26 in all) with the flat block. It reads
each mode's SDC into a fresh OpenSTA session with the netlist and the sign-off's own parasitics
of that corner, and compares the WNS with the sign-off's.

First run on the reference views
================================

The check failed in 30 items on the views as the reference build wrote them, and two changes to
the views stage followed:

- The netlist held 95,335 fillers in RVT and SLVT (74,446 ``FILLER_ASAP7_75t_R`` among them),
  because the views stage left out only the LVT fillers that the set-up lists. OpenSTA made black
  boxes of them (``Warning 198: ... module FILLER_ASAP7_75t_SL not found``). The netlist now leaves
  out every flavour, as the final netlist does (commit 979ee75).
- The SDC of each mode was written from the constraints without driving cells, before the
  parasitics were read, and the functional one by the fast corner's session, which ran last. Its
  port budgets counted from a reference pin chosen on the unextracted tree at FF. Each mode's SDC
  now comes from its own session with all three corners loaded, after extraction, with the driving
  cells put back (commit acc27b7).

.. list-table:: Functional SDC against the sign-off's WNS (ps)
   :header-rows: 1

   * - Item
     - Sign-off
     - Reference views
     - Rebuilt views
   * - Hold, SS
     - 17.85
     - 14.00
     - 17.85
   * - Output setup, SS
     - 109.89
     - 114.25
     - 111.21
   * - Setup, TT
     - 152.56
     - 158.90
     - 151.12
   * - Output setup, TT
     - 199.24
     - 204.65
     - 200.69
   * - Setup, FF
     - 204.25
     - 207.51
     - 203.68
   * - Output hold, FF
     - 37.79
     - 33.93
     - 37.86

The remaining items (setup and output hold at SS, hold and output hold at TT, hold and output
setup at FF) are within 0.6 ps. The largest difference left, 1.44 ps in setup and output setup
at TT, comes with opposite signs on inputs and outputs, which is the mark of the reference pin.
The sign-off's session at each corner takes the register nearest that corner's mean arrival,
the SDC the register nearest the mean at all three at once. The check's tolerance of 2 ps covers
that. With the views' own SPEF in place of the sign-off's, the same SDC read up to 5.6 ps more
setup slack on the ``l2_rsp_valid`` paths at FF, which is the flow's extraction against the
sign-off's and no property of the SDC. So the SDC is timed with the sign-off's parasitics, and
the views' SPEF is held separately to the final one.

Results
=======

::

    lef_pins_unlike_def 0 =0 PASS
    lef_ports_off_plan 0 =0 PASS
      991 netlist ports, 991 signal and 2 supply pins in the abstract
    lef_obstruction_faults 0 =0 PASS
    netlist_instances_unlike_final 0 =0 PASS
    model_SS_clk_insertion_ps 131.7..285.8 flat 131.7..285.4 +-5 PASS
    l2_rsp_valid         hold         79.4       73.8     -5.6 FAIL
    model_SS_port_groups_off 1 =0 of 52 (+-5 ps) FAIL
    sdc_func_TT_setup_wns_ps 151.12 sign-off 152.56 +-2 PASS
    sdc_shift_SS_unclocked_reference_pins 2 =0 FAIL
    check_views: FAIL (16 misses)

.. list-table:: Liberty model against the flat block
   :header-rows: 1

   * - Corner
     - Groups off by over 5 ps
     - Largest difference (ps)
     - ``clk`` insertion, model / flat (ps)
     - ``ring_clk`` insertion, model / flat (ps)
   * - SS
     - 1 of 52
     - -5.6 (``l2_rsp_valid`` hold)
     - 131.7-285.8 / 131.7-285.4
     - 248.7-272.8 / 248.7-272.7
   * - TT
     - 0 of 52
     - -4.0 (``scan_in`` setup)
     - 98.0-215.1 / 98.0-214.7
     - 184.5-201.3 / 184.5-201.3
   * - FF
     - 0 of 52
     - -3.9 (``scan_in`` setup)
     - 79.1-175.0 / 79.1-174.7
     - 146.5-160.1 / 146.5-160.1

The abstract, the netlist, the three SPEF files and the GDS pass. The abstract's 991 signal pins
match the DEF's in layer, edge and position to the database unit, and its obstructions cover
every routing and implant layer that the layout uses (M1 to M9 and the six Vt implants) over the
whole outline. The SPEF files hold the final SPEF's 59,274 nets with the same total capacitance.

The model's arcs carry the tree. Its clock tree arcs lie within 0.4 ps of the flat block's
least and greatest latency without derates, and with the port budgets counted from the flat
block's mean arrival (259.6 ps for ``clk`` at SS) every group but one lands within 5 ps. A model
without the insertion delay in its arcs would be off by that mean in every group.

Misses
======

- ``l2_rsp_valid`` hold at SS: the model reads 73.8 ps where the flat block has 79.4 ps. Its
  hold arc is 5.2 ps above the flat path's requirement at the same slews. The model is
  pessimistic here, by 3.5 ps at TT and 2.5 ps at FF. Listed in ``signoff/pending``.
- Shift mode in OpenSTA: the shift SDC counts its port budgets from registers behind clock gates
  that ``scan_en`` holds open. OpenSTA passes only the falling clock edge through such a gate, so
  both reference pins get no rising arrival, the port budgets are dropped, and no output is
  constrained. The sign-off and the router time these registers, OpenSTA does not, and the WNS
  misses the sign-off's by up to 1.76 ns in setup. Listed in ``signoff/pending``.

The reset pins are a limit of the model rather than a miss. The block bounds ``rst_n`` and
``ring_rst_n`` with ``set_max_delay -ignore_clock_latency``, and the model's setup arcs carry the
clock arrival at the synchronizer (238.0 ps at SS, 177.1 ps at TT, 141.3 ps at FF), so the same
bound in the wrapper reads that much more slack. The check compares these groups with the flat
slack plus that arrival, and they agree within 3.9 ps.

Seen to fail
============

``scripts/views_faults.py`` writes two bad copies of the views under ``build/checks/views_faults``.
With ``l2_req_valid`` moved 2.16 um along the east edge in the abstract, the check (``--parts
abstract``) failed::

    l2_req_valid: abstract OUTPUT SIGNAL [('M6', (185691, 89968, 185760, 90000))], DEF OUTPUT SIGNAL [('M6', (185691, 87808, 185760, 87840))]
    lef_pins_unlike_def 1 =0 FAIL

With every clock-to-output delay of ``quad_ready`` made 20 ps later in the SS Liberty, the check
(``--parts model --corners SS``) failed::

    quad_ready           hold        136.2      155.1    +18.9 FAIL
    quad_ready           setup       109.5       88.1    -21.5 FAIL

What was not checked
====================

The GDS is checked for its top cell and outline only, not shape by shape. Obstructions are held
to the extent of what each layer carries, taken from wire and via points and from cell outlines,
so a hole in an obstruction over a used area would only be seen on a layer whose obstruction is
not one rectangle. The SPEF files are compared by the total capacitance of each net, not node by
node. The wrapper leaves out 12 constraints on inner cells and pins (the FIFO and lockup-latch
exceptions and the register file's derates), which act on paths inside the block that the model
either does not carry or has already counted into its arcs. The views' SPEF was not
timed with the hand-off SDC. The sign-off was not run again on the rebuilt views, which it does
not read, and of ``make checks`` only ``check-views`` was run.

The timing sessions run in OpenSTA, not in the layout tool. The same script in the layout tool's
timer, on the same views, read every output port group 15 to 25 ps off the flat block and the
functional SDC's output setup and hold WNS 20 to 30 ps off the sign-off's (98 items failed),
while OpenSTA agrees with the sign-off within 1.44 ps. In the shift mode the layout tool did time the registers behind the open clock gates (setup WNS 3079.9 against 3081.6 ps at SS), which OpenSTA does not.
