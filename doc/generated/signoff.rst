.. Written by scripts/doc_tables.py from build/ (run reference, commit d367892). Do not edit.

The sign-off of run |run| ended in **SIGNOFF FAIL**.

The checkout moved from commit d367892 to ffe1782 while this sign-off ran, so the checks that read sources after that point took some from ffe1782 (listed below), and gatesim, mutants and rtl failed on the one-layer bench and on the tile-control registers that ffe1782 changes. Those three checks were run again on this build with the sources of d367892 (signoff run --only gatesim,rtl,mutants) and passed 24 of 24, 2 of 2 and 7 of 7 items, with 824 of the 36,405 compare points of rtl resting on 20,000 random cycles in place of a proof. The project checks after the sign-off also synthesized ffe1782 into the build, so the synthesis stage was made again from d367892, which gave the netlist that had been placed, bit for bit.

It read these sources in another state than commit |commit|: ``rtl/rop.sv``, ``rtl/rop_front.sv``, ``rtl/rop_tile_ctrl.sv``, ``rtl/rop_tiles.sv``, ``tb/rop_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Checks
     - Count
     - Names
   * - passed
     - 25
     - lock, design, bench, coverage, size, equiv, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record
   * - failed
     - 2
     - gatesim, rtl
   * - could not run
     - 1
     - mutants
   * - open, on the pending list
     - 1
     - goals
   * - not applicable
     - 5
     - frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Check
     - Item
     - Status
     - Result
   * - mutants
     - run
     - error
     - with no mutant on, run test=one_layer of rop_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: 2 errors in run one_layer, after: case one_layer: 2059 words, 2048 pixel quads, 2048 retired, 8 loads, 2048 store beats, 12 ring packets (0 resent), 0 mismatches; see build/signoff/rop/mutants/bench0/test=one_layer.log (Yosys drops delays: a module that needs them goes under [[mutants.keep]])
   * - gatesim
     - final/test=one_layer
     - fail
     - fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors in run one_layer, after: case one_layer: 2059 words, 2048 pixel quads, 2048 retired, 8 loads, 2048 store beats, 12 ring packets (0 resent), 0 mismatches; see build/signoff/rop/gatesim/final/run.test=one_layer.seed1.log
   * - rtl
     - registers
     - fail
     - 23 of 11247 registers' next states differ from the RTL: u_tiles.u_ctrl.pend_load_sent, u_tiles.u_ctrl.pend_surface[0], u_tiles.u_ctrl.pend_surface[1], u_tiles.u_ctrl.pend_surface[2], u_tiles.u_ctrl.pend_surface[3] and 18 more
   * - goals
     - bench_one_layer_rate_pct
     - fail
     - 94.57 (at least 95) (pending: 94.6% of peak sustained with one layer per tile visit (bench one_layer, run r11, words counted), against the specification's goal of 95% of the peak quad rate; the load of the next tile cannot be requested before its OPEN reaches RD)
