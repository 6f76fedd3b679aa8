# Floorplan and scan settings of the slice, also read by scripts/check_floorplan.py

# design
set design rop
set macro_master fakeregfile_128x64
set macro_count 16

# outline
# The outline was fixed at RTL freeze (release 1.0): 448 rows at 1.5:1, from 56% starting
# utilization. Later netlists keep it, whatever their area.
set core_utilization 0.56
set aspect_ratio 1.5
set core_margin 2.16
set core_rows 448

# Placed utilization may rise above the starting figure by the repair buffers, the tree and hold
# cells, and the check holds it to this band.
set utilization_limits {0.55 0.62}

# Rows of the macro band come in multiples of eight, so that both macro rows sit on the M4 track
# grid (0.27 um rows against a 0.048 um pitch) and the macro pins land on tracks.
set row_multiple 8

# macro rows, west to east
set macro_order {c0 c1 z0 z1 c2 c3 z2 z3}
set pin_channel 10.0
set macro_halo 1.08

# pins by edge
set west_ports {quad_valid quad_data* quad_ready stat_*}
set east_ports {l2_*}
set north_ports {clk ring_clk rst_n ring_rst_n ring_in_* ring_out_* scan_*}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set top_signal_layer M7
set supply_layers {M8 M9}

# clock tree
# A leaf buffer takes at most this many registers, within the tree builder's own span. Unbounded,
# the builder fills a leaf up to 64 registers, and on the release 1.2 development base one leaf
# of the B2 registers took 46 of them over 23 x 22 um, 85 ps at SS after routing against 45 ps
# for its neighbours. Release 1.2 bounded every leaf to 15 um instead, at 1,597 clock buffers.
set clock_leaf_sinks 32
# Longest wire between two cells of the tree, in um. With leaves of 32 registers alone the trunk
# of the B2 tree still spanned the four lanes, and its registers read 32.8 ps from the mean on the
# clock stage's trial route. With 60 um between cells they read 24.8 ps.
set clock_buffer_distance 60
# Widest spread of a gated trunk's leaves (width plus height, in um) before the clock stage splits
# the trunk in two. The B2 trunk spread 59 + 60 um and set the port skew on the trial route.
set gated_trunk_span 100

# taps
set tap_distance 25

# placement
set place_density 0.70
# The routability aim came down from 0.85 to 0.80 when the netlist with the register-file clock
# gates left one M2 edge in the band between the macro rows over capacity at global route, and to
# 0.75 when the clock stage began to add all its hold cells on the trial route: with the mends of
# the ring resets and the tile handover, one or two M2 or M4 edges beside the M5 strap pairs at
# x = 122.5 and 133.3 um ended a track over at the route stage, for three placements and for M2
# held back by 0.40 as well as 0.45. It came down to 0.70 when the netlist of the COMMIT counts'
# hiding bit left one M2 edge beside the strap pair at x = 144.1 um a track over the held-back
# capacity (with free tracks, GRT-9010): at 0.70 the first routes' overflow halved and the global
# route ended with none, where M2 held back by 0.40 instead also cleared it but kept the denser
# placement.
set place_routability_target 0.70

# spare cells
# One group is the cells that a short cone of logic needs, with a delay cell for hold and a tie
# cell for the group's inputs. Groups stand so that every row site has a whole group within the
# reach (Manhattan, to the group's farthest cell), aimed at with a margin.
set spare_group {nand2 NAND2xp5_ASAP7_75t_L 2 nor2 NOR2xp33_ASAP7_75t_L 2 inv INVx2_ASAP7_75t_L 2 and2 AND2x2_ASAP7_75t_L 1 or2 OR2x2_ASAP7_75t_L 1 aoi21 AOI21xp5_ASAP7_75t_L 1 oai21 OAI21xp5_ASAP7_75t_L 1 xor2 XOR2xp5_ASAP7_75t_L 1 buf BUFx4_ASAP7_75t_L 1 delay HB2xp67_ASAP7_75t_R 1 dff DFFHQNx1_ASAP7_75t_L 1 tie TIELOx1_ASAP7_75t_L 1}
set spare_reach 20.0
set spare_reach_margin 1.0
set spare_pitch 17.0

# scan
set scan_chains 8
set scan_length_spread 0.05
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_ring_chain 7
set scan_ring_clock ring_clk
set lockup_latch DLLx1_ASAP7_75t_L
set sync_first_stage {\.first(\\?[\[$]|$)}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_band 10.8
# Longest chain, which the tree order may not exceed: the ring_clk chain, with all 1,465 ring_clk
# flops and one clk flop (release 1.3's 1,449, 15 flops of the COMMIT counts' synchronizer and the
# FIFO reset's hand-shake, and 2 of the synchronizer's bit that hides the counts around rst_n)
set scan_chain_limit 1466
# Farthest first or last flop of a chain from its scan port, in um. Each chain takes its part of
# the tree order, and the stitch starts it at the leaf nearest scan_in and ends it at the leaf
# nearest scan_out. Release 1.3's location order reached 241.6 um, and the tree order of the first
# 1.4 layout 139.8 um.
set scan_port_reach 150.0

# port buffers
set port_buffer_cell BUFx4_ASAP7_75t_L
set clock_ports {clk ring_clk}
