# pileus-ROP, functional mode (ps, fF)

# Stage margin on top of the uncertainty, set by the flow before this file is read (0 at sign-off)
if {[info exists ::setup_margin]} {
    set margin $::setup_margin
} else {
    set margin 0
}

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup [expr {30 + $margin}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup [expr {120 + $margin}] [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its arcs carry 10% in place of 5%, and its setup
# and hold requirements are raised by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# scan_mode is held at 0 in functional operation, so the reset bypass muxes and test paths are
# timed in their functional position. scan_en stays free so that its paths into the clock gates
# and scan flops are timed and repaired in this mode too.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# quad input and status, west edge
set quad_in [get_ports {quad_valid quad_data[*]}]
set_input_delay {*}$core -max 360 $quad_in
set_input_delay {*}$core -min 0 $quad_in
set west_out [get_ports {quad_ready stat_retire stat_flush_done stat_stall_hazard stat_stall_tile stat_idle}]
set_output_delay {*}$core -max 400 $west_out
set_output_delay {*}$core -min 0 $west_out

# L2 request and response links, east edge
set l2_in [get_ports {l2_req_credit l2_rsp_valid l2_rsp_data[*]}]
set_input_delay {*}$core -max 480 $l2_in
set_input_delay {*}$core -min 0 $l2_in
set l2_out [get_ports {l2_req_valid l2_req_load l2_req_addr[*] l2_req_data[*] l2_rsp_credit}]
set_output_delay {*}$core -max 480 $l2_out
set_output_delay {*}$core -min 0 $l2_out

# register ring, north edge
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 1600 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 1600 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan ports, 40% of the period
set scan_in [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 364 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set test_ports [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 364 $test_ports
set_input_delay {*}$core -min 0 $test_ports
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 364 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Chain 7 ends on the ring_clk flops, so its output counts on ring_clk.
set_output_delay {*}$ring -max 1600 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# scan_en also reaches the ring_clk scan flops and clock gates. It never switches in functional
# operation, so that crossing is only bounded, by the ring side's own 40% budget.
set_max_delay 1600 -ignore_clock_latency -from [get_clocks clk] -through $test_ports -to [get_clocks ring_clk]
# A static enable has no hold requirement against the other clock.
set_false_path -hold -from [get_clocks clk] -through $test_ports -to [get_clocks ring_clk]

# asynchronous resets
set reset_ports [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# Asynchronous reset pins, bounded to one clk period into the first flop of their synchronizers.
set_max_delay 909 -ignore_clock_latency -from $reset_ports
# The synchronizer takes the pin whenever it changes, so there is no hold requirement.
set_false_path -hold -from $reset_ports

# Ring-to-core FIFO. The Gray pointers cross into two-flop synchronizers, and the entries are
# read only after the write pointer has passed its synchronizer. Each crossing is bounded to one
# clk period, which keeps the pointer bits within one capture period of each other and lands the
# entries before the pointer can show them as written.
set write_gray [get_cells u_cfg.u_fifo.write_gray*]
set read_gray [get_cells u_cfg.u_fifo.read_gray*]
set write_sync [get_cells u_cfg.u_fifo.u_write_sync.first*]
set read_sync [get_cells u_cfg.u_fifo.u_read_sync.first*]
set entries [get_cells u_cfg.u_fifo.g_entry*value*]

# Write pointer into the clk side, one clk period.
set_max_delay 909 -ignore_clock_latency -from $write_gray -to $write_sync
# The write pointer has no hold requirement in the clk side's synchronizer.
set_false_path -hold -from $write_gray -to $write_sync

# Read pointer into the ring side, one clk period.
set_max_delay 909 -ignore_clock_latency -from $read_gray -to $read_sync
# The read pointer has no hold requirement in the ring side's synchronizer.
set_false_path -hold -from $read_gray -to $read_sync

# FIFO entries into the clk side, one clk period.
set_max_delay 909 -ignore_clock_latency -from $entries -to [get_clocks clk]
# No hold requirement on the entries, which are still for two clk cycles before they are read.
set_false_path -hold -from $entries -to [get_clocks clk]

# The FIFO's reset hold and the ring_clk edges that end it. The clk side's hold crosses into a
# two-flop synchronizer of ring_clk, and a bit that the ring_clk side changes at every edge crosses
# back into one of clk, where each change counts one edge. Each is a single bit, bounded to one clk
# period, so that the first edge that the clk side counts comes no earlier than the hold's rise,
# within a synchronizer's margin, and the hold is steady at the ring side's first stage by the
# second.
set fifo_hold [get_cells u_resets.fifo_hold*]
set hold_sync [get_cells u_resets.u_hold_sync.first*]
set ring_beat [get_cells u_resets.ring_beat*]
set beat_sync [get_cells u_resets.u_beat_sync.first*]

# Hold into the ring side, one clk period.
set_max_delay 909 -ignore_clock_latency -from $fifo_hold -to $hold_sync
# The hold has no hold-time requirement in the ring side's synchronizer.
set_false_path -hold -from $fifo_hold -to $hold_sync

# The ring side's edge bit into the clk side, one clk period.
set_max_delay 909 -ignore_clock_latency -from $ring_beat -to $beat_sync
# The edge bit has no hold-time requirement in the clk side's synchronizer.
set_false_path -hold -from $ring_beat -to $beat_sync

# COMMIT counts into the ring side, with the bit that makes the node read 0 around their clear by
# rst. Between resets each count is Gray-coded and moves one bit per step. The clear, which can
# move several bits at once, comes two clk edges after the bit rises, and the bit falls two edges
# after the last clear. Each path is bounded to one clk period like the FIFO pointers, so that
# the bits of one step reach the synchronizer within one capture period of each other, and the
# bit's rise lands there a clk period ahead of the clear and its fall a period after it.
set commit_gray [get_cells {u_cfg.u_banks.g_state*commits_gray* u_cfg.u_banks.commits_hidden*}]
set commit_sync [get_cells u_cfg.u_commit_sync.first*]

# Counts into the ring side, one clk period.
set_max_delay 909 -ignore_clock_latency -from $commit_gray -to $commit_sync
# The counts have no hold requirement in the ring side's synchronizer.
set_false_path -hold -from $commit_gray -to $commit_sync

# Lockup latch of chain 7, which exists once the chains are stitched. It passes scan data from
# the last clk flop to the first ring_clk flop, which takes it only while scan_en is 1. The shift
# mode times this path with both clocks in phase, so here it is only bounded, like scan_en.
set lockup_out [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_out]} {
    # Scan data into the ring_clk flops, bounded by the ring side's 40% budget.
    set_max_delay 1600 -ignore_clock_latency -through $lockup_out -to [get_clocks ring_clk]
    # Scan data never moves in functional operation, so it has no hold requirement here.
    set_false_path -hold -through $lockup_out -to [get_clocks ring_clk]
}
