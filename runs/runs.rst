=========
Run table
=========

Each row is one run of the flow on the full design (``LANES = 4``). Setup WNS and TNS are at SS
with 5% OCV and the specification's uncertainty, against the stage's own margin where one is
named. Hold is at FF. The records beside this table give the cause and fix of each run that
decided something.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 10 9 9 10 8 24

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - 52aeabd
     - synthesis
     - -21 (estimate, 60 ps margin)
     - n/a
     - n/a
     - n/a
     - n/a
     - 43,995 cells, 11,221 um2 with macros
   * - r02
     - 877d88a
     - placement
     - -387.1
     - -483.3
     - not run
     - 0.099 (placement)
     - n/a
     - 56.56% utilization
   * - r03
     - 5f4fc7c
     - placement
     - +70.7
     - 0
     - not run
     - n/a
     - n/a
     - 44,721 cells synthesized, 56.65% utilization
   * - r04
     - a4e5dd0
     - detailed route
     - +18.9 (global route, 20 ps margin)
     - 0
     - +3.7 (global route)
     - 0
     - 2,156
     - 57.4% after the tree
   * - r05
     - 079b758
     - placement (grid analysis)
     - +70.7
     - 0
     - not run
     - n/a
     - n/a
     - IR 2.28% VDD centred, 3.10% worst bump phase (estimate)
   * - r06
     - 9f9af13
     - detailed route
     - +25.7 (flow extraction)
     - 0
     - +5.4
     - 0
     - 0
     - macro pairs on the M5 track phase
   * - r07
     - 50bc39e
     - sign-off
     - met in func
     - 0
     - shift -108.7
     - 0
     - 0
     - 16 checks passed, 13 failed
   * - r08
     - 26c3bf8
     - sign-off
     - +32.0
     - 0
     - +3.6 (func)
     - 0
     - 0
     - 25 checks passed, 3 failed
   * - r09
     - 26c3bf8
     - finish (R/C study)
     - +38.3 (flow)
     - 0
     - +4.9 (flow)
     - 0
     - 0
     - R/C calibration tried, not kept
   * - r10 a
     - 2e29dfd
     - sign-off
     - +30.7
     - 0
     - shift -3.2
     - 0
     - 0
     - 27 checks passed, 1 failed
   * - r10 b
     - e786803
     - sign-off
     - +36.4
     - 0
     - +3.8
     - 0
     - 0
     - SIGNOFF PASS, 54,295 cells, 59.8%
   * - r10 b (clean)
     - c256c83
     - sign-off
     - +36.4
     - 0
     - +3.8
     - 0
     - 0
     - SIGNOFF PASS from a clean clone, 54,295 cells, 59.8%
   * - r11
     - ead303c
     - sign-off
     - +38.1
     - 0
     - +3.7
     - 0
     - 0
     - SIGNOFF PASS, 54,604 cells, 59.8%, R/C correlation 3 misses
   * - r11 (repeat)
     - 63a761f
     - sign-off
     - +38.1
     - 0
     - +3.7
     - 0
     - 0
     - SIGNOFF PASS, the figures of r11; views one corner a session
   * - r12 a
     - 587f930
     - ECO on the d367892 route
     - +38.1 (stage)
     - 0
     - +5.3 (stage)
     - n/a
     - n/a
     - nothing to fix, route database written through
   * - r12 b
     - 587f930
     - ECO on planted violations
     - +7.0 (-31.8 before)
     - 0
     - +0.8 (-5.1 before)
     - 0
     - 0
     - 14 cells changed, 6 hold cells; sign-off slack and electrical pass
   * - r13
     - d367892
     - finish (R/C study, overflow stop lifted)
     - +45.6 (flow)
     - 0
     - +5.3 (flow)
     - 3 gcell edges
     - 0
     - global-route layer capacities tried, not kept; R/C correlation 7 misses
   * - r14
     - 243952c
     - hand-off views
     - func SDC within 1.44 of sign-off
     - n/a
     - model 5.6 pessimistic (l2_rsp_valid, SS)
     - n/a
     - n/a
     - view check: abstract, netlist, SPEF pass; shift SDC unclocked in OpenSTA
   * - r15
     - ffe1782
     - sign-off
     - +35.8
     - 0
     - +2.8
     - 0
     - 0
     - new handover: one-layer 95.48%; only ``record`` failed (run without ``--record``); R/C 7 misses
   * - r16
     - 04f10d9
     - sign-off
     - +35.8
     - 0
     - +2.8
     - 0
     - 0
     - SIGNOFF PASS, 53,934 cells, 59.1%, ECO nothing to fix; R/C 7 misses, view check 16 misses
   * - r17
     - b3c9ea7
     - release
     - +35.8
     - 0
     - +2.8
     - 0
     - 0
     - release 1.0: SIGNOFF PASS, and SIGNOFF PASS with --release; figures of r16
   * - r18
     - 918d8d4
     - release
     - +35.8
     - 0
     - +2.8
     - 0
     - 0
     - release 1.0.1: SIGNOFF PASS, and SIGNOFF PASS with --release; layout of r17, view check passes
   * - r19
     - a1122e4
     - sign-off
     - +36.8
     - 0
     - +0.4
     - 0
     - 0
     - register-file clock gates: SIGNOFF PASS, 103.0 mW with 71.1 mW in the register files; view
       check misses ring_out_valid by 0.1 ps
   * - r20
     - 6e4574e
     - release
     - +35.0
     - 0
     - +3.0
     - 0
     - 0
     - release 1.1: SIGNOFF PASS, and SIGNOFF PASS with --release; 102.9 mW with 71.1 mW in the register files, view check passes
   * - r21
     - 1b68272
     - metal-only ECO
     - +15.4
     - 0
     - +2.6
     - 0
     - 0
     - release 1.2 fix on ``spare_36_and2``: 5 nets changed, 37 um of new wire, no cell changed;
       timing from the router's sessions, frozen passes with 4 nets rerouted
   * - r22
     - 1028a8c
     - release, stopped in the sign-off of ``rop``
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - release 1.2, first try: stopped because a development build of the same commit, with the
       same final DEF, failed the port skew of ``clk`` (52.7 ps against 45.45 ps)
   * - r23
     - 8942081
     - release
     - +28.6
     - 0
     - +4.4
     - 0
     - 0
     - release 1.2: SIGNOFF PASS for ``rop`` and ``rop_eco``, and with --release; 104.05 mW (target
       103.9 mW missed), ECO 0 cells changed and 4 nets rerouted, view check misses ``scan_in`` by
       0.4 ps
   * - r24
     - e292409
     - release
     - +30.0
     - 0
     - +3.8
     - 0
     - 0
     - release 1.3: SIGNOFF PASS for ``rop`` and ``rop_eco``, and with --release; 103.16 mW, clock
       network 5.68 mW with 615 clock buffers, 13 hold cells at the route stage, ECO 0 cells
       changed and 4 nets rerouted; check-rc misses 5 figures and check-views 2 SDC slack items
       by 0.3 ps (*r24: release run 1.3*)
   * - r25
     - 16ec596, then 31ffafc
     - views, sign-off of slack
     - +30.0
     - 0
     - +3.8
     - 0
     - 0
     - rebuild of r24's flow with r24's figures; the views' SPEF without the vias' resistance
       (9.0 against the sign-off's 18.7 Mohm) and the hand-off SDC's reference pin traced; vias
       from the first stage stop the clock stage at 42.3 ps; vias in the final extractions and
       an SDC per corner pass every view check item (*r25: via resistance and the hand-off SDC
       per corner*)
   * - r26
     - 31ffafc
     - release
     - +30.0
     - 0
     - +3.8
     - 0
     - 0
     - release 1.3 recorded: SIGNOFF PASS for ``rop`` and ``rop_eco``, and with --release; the
       layouts of r25's rebuild byte for byte, every sign-off figure as in r24; the final SPEF
       and views with the vias; check-views passes all 24 SDC slack items, check-rc misses 5
       figures (*r26: release run 1.3*)
   * - r27
     - 31ffafc
     - detailed route, finishing stage
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - trials on r26's clock tree, not kept: the global route lifts nets of 5 to 40 um to M6
       (34.2 against 16.5 mm routed); layer adjustments move no layer by over 2.2 mm; layer
       holds by net span move the router with the global route, and two routed trials missed 8
       and 7 R/C figures against r26's 5 (*r27: layer choice by net length, global route against
       router*)
   * - r28
     - ef17b42 to 7704903
     - views, view check
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - final SPEF of both layouts from OpenROAD's extractor: the layouts of r26 byte for byte,
       72.42 pF and 18.65 Mohm, the sign-off's totals, where the layout tool's held 79.24 pF;
       check-views passes against r26's sign-off, largest SDC gap 1.26 ps (*r28: final parasitics
       from the sign-off's extractor*); then the ECO netlist in check-scan and the ECO's
       other dont_touch marks restored
   * - r29
     - 7704903
     - release
     - +30.0
     - 0
     - +3.8
     - 0
     - 0
     - release 1.3 recorded: SIGNOFF PASS for ``rop`` and ``rop_eco``, and with --release; the
       layouts of r26 byte for byte, every sign-off item as in r26; the final SPEF from the
       sign-off's extractor (72.42 pF, 18.65 Mohm), the ECO's other dont_touch marks restored,
       check-scan on both netlists; check-views passes, check-rc misses 5 figures (*r29: release
       run 1.3*)
   * - r30
     - d71aaa1 to 4762a67
     - detailed route, finishing stage
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - trials on r29's clock tree, not kept: M3 capacity cut by region overflows at the pin
       channels' mouths; layer holds kept to the global route pass M3, but the router lays
       3.0 mm less on M5 and the table still misses 5 figures; the finishing stage's timing
       report, timed with no wires since it was written, is timed on extraction from 4762a67
       (*r30: global-route layer trials, and the finishing stage's timing report*)
   * - r31
     - 437459e
     - sign-off, own checks
     - +30.0
     - 0
     - +3.8
     - 0
     - 0
     - check of the flow after r30, not a release: ``make signoff`` from a fresh clone into an
       empty build folder; SIGNOFF PASS for ``rop`` (29 checks) and ``rop_eco`` (30), both final
       DEFs, the views' abstract and every sign-off figure but run times as in r29; the
       finishing stage's new stop passes (598 sampled nets) and its report reads setup +19.87 ps
       and hold +3.70 ps on the layout tool's extraction with the vias; every own check passes
       but check-rc (5 misses); ``make check-pin-tracks``, from 6894f26, passes on its views
   * - r32
     - 7704903
     - final layout
     - +30.0
     - 0
     - +3.8
     - 0
     - 0
     - release 1.3 rebuilt with ``make finish``, byte for byte r29's layout; its final netlist's
       6,696 hold cells classified by ``scripts/hold_cells.py`` (4,717 on scan inputs), the
       baseline of release 1.4 (*r32: release 1.3 rebuilt, hold cells classified*)
   * - r33
     - 3e94b22
     - views, own checks, slack
     - +28.5
     - 0
     - +2.97
     - 0
     - 0
     - development of the tree-order chains on release 1.3's RTL: the B2 trunk split behind an
       ICGx5 took the clock stage's port skew from 25.0 to 15.1 ps; 2,449 hold cells, 34 on scan
       inputs; check-hold-cells (data inputs) and check-rc (6 misses) fail (*r33: scan chains in
       tree order, development of 1.4*)
   * - r34
     - 66bd32a
     - sign-off (stopped)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - release run of the tree-order chains, not recorded: the ``rtl`` check fails on 40 points
       (``f2_range``, ``wdata_in[2]``), which fit the restitch's cut at a repair buffer found
       later (*r34: release run of 66bd32a, not recorded*)
   * - r35
     - e1a1eda
     - sign-off (stopped)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - first release run of the mends: the crossings check fails on the read pointer's
       synchronizer, cleared by the reset hand-shake's ring-side hold, which its entry did not
       name (*r39: release run 1.4*)
   * - r36
     - cf01b7a
     - sign-off, ECO
     - +35.5
     - 0
     - +0.8
     - 0
     - 0
     - second release run of the mends: the crossings check fails on the write pointer's
       synchronizer; the metal-only ECO misses setup at SS by 1.9 ps on three register-file read
       gates, so the read fix goes into the RTL (*r39: release run 1.4*)
   * - r38
     - 1822ce7
     - sign-off, views, own checks
     - +28.6
     - 0
     - -4.8 (shift, FF)
     - 0
     - 0
     - one layout with the read fix in the RTL: hold fails in shift mode on the hand-shake's
       answer into its synchronizer, and every other sign-off check passes; own checks as r39
       (*r39: release run 1.4*)
   * - r39
     - c8d463c
     - release
     - +28.6
     - 0
     - +3.9
     - 0
     - 0
     - release 1.4 recorded: SIGNOFF PASS for ``rop`` with --record and --release; r38's layout
       byte for byte; 2,431 hold cells, 28 on scan inputs; one-layer rate 95.43% on 60 visits;
       check-chains (chain 0's port reach), check-hold-cells (data inputs) and check-rc (8 misses)
       fail (*r39: release run 1.4*)
   * - r40
     - 2493d36
     - release
     - +35.7
     - 0
     - +5.9
     - 0
     - 0
     - release 1.5 recorded: SIGNOFF PASS for ``rop`` with --record and --release; the FIFO reset
       held by counted ``ring_clk`` edges, 1,158 reset pairs pass in each of ``rst_core`` and
       ``rst_ring``; 2,672 hold cells, 32 on scan inputs; check-hold-cells (data inputs, other
       logic), check-rc (6 misses) and check-views (one SDC slack item) fail (*r40: release run
       1.5*)
   * - r41
     - fbd498c
     - release
     - +35.9
     - 0
     - +3.9
     - 0
     - 0
     - attempts of release 1.6 from 0afa539 on: chain trace through clock inverters, chain limit
       1,466, reset bypass gates kept by synthesis, routability aim 0.70, shift hold off the FIFO's
       crossings; on fbd498c SIGNOFF PASS with --record and --release, with two mutant survivors;
       not recorded (*r42: release run 1.6*)
   * - r42
     - 4b32048
     - release
     - +35.9
     - 0
     - +3.9
     - 0
     - 0
     - release 1.6 recorded: SIGNOFF PASS for ``rop`` with --record and --release; COMMITS hidden
       around their clear, FIFO_LEVEL 0 in the write side's reset, 512 reads across ``rst_n`` pass
       in ``rst_core`` and in each skew run; 2,537 hold cells, 29 on scan inputs; check-hold-cells
       (data inputs), check-rc (6 misses) and check-chains (chain 4's port reach) fail (*r42:
       release run 1.6*)
