# pileus-ROP, scan shift (ps, fF)

if {[info exists ::setup_margin]} {
    set margin $::setup_margin
} else {
    set margin 0
}

# clocks, both at 10 ns with the same phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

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

# The tester holds scan_en and scan_mode at 1 for the whole shift, so every scan flop takes SI,
# every clock gate passes the clock through SE and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
# The tester also holds scan_mode at 1 through the shift.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# every port at 40% of the period
set ring_ports [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set core_in [get_ports {quad_valid quad_data[*] l2_req_credit l2_rsp_valid l2_rsp_data[*] scan_in[*]}]
set core_out [get_ports {quad_ready stat_* l2_req_valid l2_req_load l2_req_addr[*] l2_req_data[*] l2_rsp_credit
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$ring -max 4000 $ring_ports
set_input_delay {*}$ring -min 0 $ring_ports
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan_en and scan_mode feed both domains and carry a delay on each clock
set test_ports [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 4000 $test_ports
set_input_delay {*}$core -min 0 $test_ports
set_input_delay {*}$ring -max 4000 -add_delay $test_ports
set_input_delay {*}$ring -min 0 -add_delay $test_ports

# The reset pins reach their synchronizers and, through the test-mode bypass, every register.
# They stay asynchronous here as in functional mode: bounded, with no hold requirement.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# Reset pins into the synchronizers and the bypass, 40% of the shift period.
set_max_delay 4000 -ignore_clock_latency -from $reset_ports
# Through the bypass a reset pin also reaches the outputs, whose own 40% comes on top.
set_max_delay 8000 -ignore_clock_latency -from $reset_ports -to [all_outputs]
# The synchronizer takes the pin whenever it changes, so there is no hold requirement.
set_false_path -hold -from $reset_ports

# The ring FIFO's pointers and entries, the FIFO reset's hold, the ring side's edge bit, and the
# COMMIT counts with the bit that hides them around their clear, cross between the clocks as in
# functional mode. The shift never takes their D inputs, since scan_en holds every scan flop on
# SI, so they keep the functional mode's bound of one clk period and no hold requirement, since a
# crossing that reaches its capture flop on a bare wire can read a hold miss at FF when it is
# timed as a shift path.
set write_gray [get_cells u_cfg.u_fifo.write_gray*]
set read_gray [get_cells u_cfg.u_fifo.read_gray*]
set write_sync [get_cells u_cfg.u_fifo.u_write_sync.first*]
set read_sync [get_cells u_cfg.u_fifo.u_read_sync.first*]
set entries [get_cells u_cfg.u_fifo.g_entry*value*]
set fifo_hold [get_cells u_resets.fifo_hold*]
set hold_sync [get_cells u_resets.u_hold_sync.first*]
set ring_beat [get_cells u_resets.ring_beat*]
set beat_sync [get_cells u_resets.u_beat_sync.first*]
set commit_gray [get_cells {u_cfg.u_banks.g_state*commits_gray* u_cfg.u_banks.commits_hidden*}]
set commit_sync [get_cells u_cfg.u_commit_sync.first*]

# Write pointer into the clk side, one clk period.
set_max_delay 909 -ignore_clock_latency -from $write_gray -to $write_sync
# The shift never takes the write pointer at D.
set_false_path -hold -from $write_gray -to $write_sync

# Read pointer into the ring side, one clk period.
set_max_delay 909 -ignore_clock_latency -from $read_gray -to $read_sync
# The shift never takes the read pointer at D.
set_false_path -hold -from $read_gray -to $read_sync

# FIFO entries into the clk side, one clk period.
set_max_delay 909 -ignore_clock_latency -from $entries -to [get_clocks clk]
# The shift never takes the entries at D.
set_false_path -hold -from $entries -to [get_clocks clk]

# Hold into the ring side, one clk period.
set_max_delay 909 -ignore_clock_latency -from $fifo_hold -to $hold_sync
# The shift never takes the hold at D.
set_false_path -hold -from $fifo_hold -to $hold_sync

# The ring side's edge bit into the clk side, one clk period.
set_max_delay 909 -ignore_clock_latency -from $ring_beat -to $beat_sync
# The shift never takes the edge bit at D.
set_false_path -hold -from $ring_beat -to $beat_sync

# Counts into the ring side, one clk period.
set_max_delay 909 -ignore_clock_latency -from $commit_gray -to $commit_sync
# The shift never takes the counts at D.
set_false_path -hold -from $commit_gray -to $commit_sync
