# Technology set-up of pileus-ROP on ASAP7
#
# Every list here only narrows what the kit offers. tech/generate.py reads this file and the
# installed platform, and writes the lists, the layer RC and the stage margins under build/tech/.

kit = "asap7"

[libraries]
# SS view of each threshold, LVT first so that flops and clock gates are taken from it
corner = "SS"
thresholds = ["LVT", "RVT", "SLVT"]
groups = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
macro = "fakeregfile_128x64"

# Each entry bars the cells that match its patterns, for the reason given.
[[dont_use]]
patterns = ["*x1p*_ASAP7*", "*xp*_ASAP7*"]
reason = "The platform bars the fractional drive strengths, whose pins are hard to reach at this pitch."

[[dont_use]]
patterns = ["SDF*", "ICG*"]
reason = "The platform bars scan flops and clock gates from mapping. Scan flops are swapped in after the floorplan, and the clock gates stand in the RTL."

[[dont_use]]
patterns = ["DFFHQx4_ASAP7*", "DFFLQx4_ASAP7*"]
reason = "These flops have a Q output and no scan twin. Barred, the registers map to DFFHQN, which swaps one to one to SDFH."

[[dont_use]]
patterns = ["DFFL*", "SDFL*"]
reason = "The slice has no falling-edge register, so a negative-edge flop can only come from a mapping error."

[[dont_use]]
patterns = ["DHL*", "DLL*"]
reason = "The RTL holds no latch. The lockup latch of chain 7 (DLLx1) is placed by the scan step, which does not consult this list."

[[dont_use]]
patterns = ["DFFASRHQN*"]
reason = "The flop with asynchronous set and reset has no scan twin, and every register of the slice resets synchronously."

[[dont_use]]
patterns = ["*DFF*_ASAP7_75t_R", "*DFF*_ASAP7_75t_SL", "ICG*_ASAP7_75t_R", "ICG*_ASAP7_75t_SL"]
reason = "Flops and clock gates are LVT. The cycle budget assumes the LVT scan flop (63 ps clock to output, 24 ps setup)."

# Cells of the clock tree. The tree is built in LVT, as the flops are.
[clock]
buffers = ["BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L", "BUFx24_ASAP7_75t_L"]
inverters = ["CKINVDCx5p33_ASAP7_75t_L", "CKINVDCx8_ASAP7_75t_L", "CKINVDCx12_ASAP7_75t_L", "CKINVDCx16_ASAP7_75t_L"]
root_buffer = "BUFx24_ASAP7_75t_L"
gates = ["ICGx1_ASAP7_75t_L", "ICGx5_ASAP7_75t_L"]

[clock.reasons]
buffers = "The tree builder takes these buffers. BUFx16f and BUFx24 also drive the macro clock branch, and BUFx4 the delay stages ahead of the register tree."
inverters = "Listed with the tree's LVT cells, but the tree builder is given the buffers alone, so the flow places none of these."
root_buffer = "The largest LVT buffer drives the root of each register tree, which fans out over the whole core."
gates = "The RTL instantiates these behind the wrapper rop_clock_gate, and ICG* is barred from mapping, so no other gate enters the netlist. ICGx1 gates registers. ICGx5 gates each of the 32 register-file clock pins (drive option 5 of the wrapper): a pin is 25 fF, which an ICGx1 takes to about 190 ps of slew at TT against the 60 ps allowed, and to 155 ps of delay at SS. From the kit's TT tables, ICGx5 gives about 47 ps of slew into 28 fF, and ICGx4 about 56 ps, too close to the limit once the wire is added."

# Cells that hold repair may add, in RVT
[hold]
buffers = ["BUFx2_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R"]
reason = "Hold repair frees these cells for its own step and bars them again after it. The HB delay cells are named because about 2,300 macro inputs need 55 ps of hold at every corner."

[physical]
tap = "TAPCELL_ASAP7_75t_L"
fillers = ["FILLERxp5_ASAP7_75t_L", "FILLER_ASAP7_75t_L"]
decaps = ["DECAPx10_ASAP7_75t_L", "DECAPx6_ASAP7_75t_L", "DECAPx4_ASAP7_75t_L", "DECAPx2_ASAP7_75t_L", "DECAPx1_ASAP7_75t_L"]
tie_high = ["TIEHIx1_ASAP7_75t_L", "H"]
tie_low = ["TIELOx1_ASAP7_75t_L", "L"]

[physical.reasons]
tap = "Placed as the end cap of every row and every 25 um along the rows, to tie the wells."
fillers = "Fill the gaps that remain in the rows at the end. FILLERxp5 is one site wide and FILLER two. The finishing stage adds their RVT and SLVT twins, because each threshold flavour has its own implant layer and a gap takes the flavour of its neighbour."

# Layer RC fit. Each layer's unit capacitance is fitted to the kit's extraction rules over a set
# of simple patterns: a wire with a neighbour on each side, at each spacing of the rules, over and
# under each neighbouring layer. A neighbour track is taken to be used with the probability
# below, and a layer above or below with the same probability, so that the fit stands for routing
# at the planned utilization rather than for the densest case.
[rc]
rules = "rcx_patterns.rules"
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
track_use = { M1 = 0.3, M2 = 0.6, M3 = 0.6, M4 = 0.5, M5 = 0.5, M6 = 0.4, M7 = 0.4, M8 = 0.9, M9 = 0.9 }
# neighbours beyond this many tracks are taken as absent
max_tracks = 6
# Clock nets are routed on M5 by the tree's non-default rule.
clock_layer = "M5"
signal_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Correlation of the layer values on global routes with extraction. The router adds wire that the
# global route cannot see: the pin access on M2 (about 17,000 um in the logic area), and over the
# macro rows it moves vertical wire from M3 and M7 to M5. The extracted unit capacitance of M3 and
# M5 is also above the fit, since those layers run fuller than the planned track use. These
# factors raise the fit's values on those layers for the R/C table of the routing stage, which
# holds the layer values on the global routes against extraction; the routing stage times its
# global routes from the extraction rules, and placement and the clock tree keep the plain fit.
# M3 and M5 are the mean of what two routed layouts of the same placement needed to match
# extraction (run r10 b and a trial route). M2's capacitance was raised again from 1.28 after it
# read 10.1% low on the release 1.2 layout (run r23), and is judged on the next clean run. A
# factor below 1 would loosen the kit's values and is refused. M6 and M7, and the resistance of
# M3, read high at global route because it lifts wire to the low-resistance layers that the
# router keeps lower; they are left.
[rc.correlation]
M2 = { r = 1.25, c = 1.42 }
M3 = { r = 1.0, c = 1.04 }
M5 = { r = 1.09, c = 1.29 }

# Setup margin of each stage, in ps, on top of the uncertainty of the constraints. A stage
# repairs and judges timing at the clock period less its margin.
[[margin]]
stage = "synth"
ps = 60
reason = "Synthesis times ideal clocks and wires estimated from fan-out. Placement, the tree's skew and scan swapping take about 6% of the cycle on this kit."

[[margin]]
stage = "floorplan"
ps = 50
reason = "Scan flops are swapped in after the floorplan, and each scan path loses about 18 ps to the multiplexer."

[[margin]]
stage = "place"
ps = 40
reason = "Placement times ideal clocks. The tree adds skew between the macro branch and the registers, and legalisation of the repair buffers moves cells."

[[margin]]
stage = "cts"
ps = 25
reason = "After the tree, global routing detours round the macro pin channels and adds coupling that placement estimates do not see."

[[margin]]
stage = "grt"
ps = 20
reason = "Global-route parasitics must be pessimistic, so that an endpoint that meets its margin here also meets at sign-off."

[[margin]]
stage = "route"
ps = 0
reason = "Detailed routing is judged by sign-off extraction, with no margin of its own."
