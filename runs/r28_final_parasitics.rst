===================================================
r28: final parasitics from the sign-off's extractor
===================================================

Run r28 holds the development runs behind commit ef17b42, which has the final SPEF of both
layouts extracted by OpenROAD, the sign-off's extractor, in place of the layout tool. Run r25 had
found the layout tool's capacitance 9.4% over the sign-off's on the same rules, layout and vias
(79.25 against 72.42 pF on r24's ECO layout), and the final SPEF and the views carried it.

Cause
=====

Both extractors read the kit's one rules file. On the base's final layout of r26 (the
development build of commit 31ffafc, whose final DEF is r26's byte for byte), the layout tool's
extraction from the database and OpenROAD's from the final DEF, both with the vias at 0 ohm, were
set against each other net by net, with each net's routed length by layer from the finishing
stage's report. Nets with at least 90% of their length on one layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Layout tool (pF)
     - OpenROAD (pF)
     - Ratio
   * - M2
     - 6,183
     - 1.08
     - 0.88
     - 1.230
   * - M3
     - 7,457
     - 1.45
     - 1.28
     - 1.136
   * - M4
     - 1,197
     - 2.18
     - 2.03
     - 1.072
   * - M5
     - 104
     - 0.73
     - 0.69
     - 1.067
   * - M6
     - 104
     - 0.65
     - 0.62
     - 1.048
   * - M7
     - 55
     - 0.43
     - 0.44
     - 0.989
   * - under 90% on any one layer
     - 45,462
     - 72.72
     - 66.48
     - 1.094

The gap is widest on short nets of the lower layers. The layout tool's extraction options did not
close it: with ``-cc_model 10 -context_depth 5``, with ``-coupling_threshold 0.1``, from the
final DEF in place of the database, and with the engine of ``set_extraction_version f48ff27f``
it gave 79.2 pF as by default, and with each of the older engines (``e6c046fa``, ``164eeb49``,
``79f63564``) 77.8 pF. OpenROAD gave 72.4 pF on the same DEF.

Change
======

Commit ef17b42 adds ``flow/extract.tcl``, an OpenROAD script that reads the technology and cell
LEFs, the SS libraries (for the unit of the kit's via values), and a layout's final DEF, puts the
vias' resistance on the cut layers with the flow's own procedure (moved to
``flow/via_resistance.tcl``), extracts with the kit's rules and writes the SPEF. It stops if a
routed signal net has no parasitics in the file. ``make spef`` runs it on the base, ``make
eco-fix`` on the ECO layout, and the views copy the ECO layout's SPEF for each corner in place of
extracting. The finishing stages no longer write a SPEF; the base's finish still extracts for its
own timing report and for the R/C table.

Development build
=================

The commit's flow was built into the development build (``make gds spef picture``, then ``make
eco-synth eco-fix views``; every stage from the floorplan ran again, since the procedure moved
out of the stages' common set-up). Each step ran once.

- The base's and the ECO layout's final DEF files are byte for byte those of r26.
- The extraction took 51 s on four threads and wrote 60,562 nets for 59,748 routed signal nets.
  Totals over all nets, from the SPEF files:

  ::

      SPEF                          R (Mohm)   C (pF)
      base, final                     18.651    72.416
      sign-off of rop, SS (r26)       18.651    72.416
      ECO layout, final               18.652    72.421
      sign-off of rop_eco, SS (r26)   18.652    72.421

- ``make check-views``, with r26's sign-off of ``rop_eco`` as the reference (``HANDOFF_SIGNOFF``
  set to that run's folder, since the layout is the same), passed: the views' SPEF equal the
  final SPEF, 0 of 52 port groups off in each model, ``scan_in``'s setup +1.6 ps (SS), +1.0 ps
  (TT) and +0.3 ps (FF) from the flat block and its hold within 1.1 ps, and all 24 SDC slack
  items within 2 ps, the largest gap 1.26 ps (output setup in the shift mode at FF). The
  hand-off SDC still takes its port budgets' reference register by the sign-off's rule in a
  session of its own, and names another register than the sign-off at some corners.

Two more changes on the same build
==================================

- Commit aee2fc8 runs ``make check-scan`` on the ECO layout's final netlist as well. On the
  development build both netlists passed: 8 chains of 1,401 to 1,449 flops, 0 bad bits, and each
  of the 32 register-file clock pins 1,513 rising edges over the 1,513 shift clocks.
- Commit 7704903 has the ECO's edit step list the base's ``dont_touch`` marks outside the spare
  groups from the base's final database (51 cells: the 42 port buffers, ``macro_gate_test_root``
  and the 8 ``macro_gate_test_*`` buffers; no net), and the final stage set them again after
  reading the ECO layout's DEF; the finish session counts them in the written database. ``make
  eco-fix`` on the development build marked 839 free spare gates, 60 tie nets and the 51 cells,
  and the ECO layout's DEF stayed byte for byte r26's. Each new stop was seen failing once: the
  final stage on a list naming a cell that is not in the layout, and the finish session on a
  spare report one cell short.

The sign-off was not run in r28; the release run r29 signs off commit 7704903, which holds all
three changes.
