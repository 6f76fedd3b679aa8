# Routing stage: global route, repair on its parasitics, antennas, detailed route

source $::env(FLOW_DIR)/setup.tcl

set results [flow_env RESULT_DIR]
set reports [flow_env REPORT_DIR]
file mkdir $results $reports

set block [ord::get_db_block]

# fast corner beside the slow one
foreach lib $tech(lib,FF) {
    read_liberty $lib
}
define_scene ss -liberty $tech(lib,SS)
define_scene ff -liberty $tech(lib,FF)
# Estimates on the global routes are priced from the extraction rules. The layer values with
# the correlation factors stay loaded for the R/C table, which compares them with extraction.
source $tech(layer_rc,routed)
source [flow_file ESTIMATE_HOOK]

set ::clock_tree_built 1
read_constraints $tech(margin,grt)
set_propagated_clock [all_clocks]
check_constraints $reports/route_check_setup.rpt

proc report_stage {name} {
    set file [open $::reports/timing_$name.txt w]
    foreach scene {ss ff} {
        foreach side {max min} {
            with_output_to_variable text {
                report_checks -path_delay $side -scenes $scene -format end -group_path_count 3
            }
            puts $file "== $scene $side\n$text"
        }
    }
    with_output_to_variable text {
        report_worst_slack -max
        report_tns -max
        report_worst_slack -min
        report_tns -min
    }
    puts $file $text
    close $file
    puts "$name: [join [split [string trim $text] \n] {, }]"
}

# routing capacity
# M2 carries the cell pin access and the vias down to the M1 rails, so most of half of it is held
# back. At a full half, the netlist with the register-file gates left one edge in the band between
# the macro rows a track over, beside an M5 strap pair whose via stacks take M2 and M4 tracks
# there, although the router had free M2 tracks at that edge (GRT-9010).
# The congestion map puts the overflow in the macro pin channels, where the 420 pins of a pair
# fan out vertically on M3. M3 is therefore held back less than the usual 0.3, and the channels
# get no extra cut of their own, which only moved the overflow into them. Over the macro rows M6
# is the one horizontal signal layer above the macros' obstructions, so every net that crosses a
# row between two pin channels takes it. Single gcells there ended one track over with 10% held
# back, and the detailed router has never left an M6 marker, so M6 keeps its full capacity.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10

# global route
set congestion_report $reports/congestion.rpt
file delete -force $congestion_report
# The router ends its overflow rounds early once two of them gain next to nothing. The last
# single-track overflows at the macros' pin edges need the later rounds, so the count is given.
# Timing-driven global routing lifts critical nets to M6 and M7, which filled single M6 gcells
# at the macros' pin edges and left more wire there than the detailed router keeps (run r09).
# Timing is repaired on the global route's parasitics right after, so it routes without slack.
global_route -guide_file $results/route.guide -congestion_report_file $congestion_report -allow_congestion -verbose \
    -congestion_iterations 100 -critical_nets_percentage 0
write_db $results/grt.odb

# Any gcell left over capacity stops the stage. The report holds one marker for each.
proc check_overflow {report} {
    set overflow 0
    if {[file exists $report]} {
        set file [open $report]
        set overflow [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    if {$overflow > 0} {
        flow_fail "global route left $overflow gcells over capacity (see $report)"
    }
}
check_overflow $congestion_report

# timing on global routes
estimate_parasitics -global_routing
write_clock_arrivals grt $reports/clock_arrivals_grt.csv
report_stage grt

global_route -start_incremental
repair_design
set cells_before [instance_names]
repair_timing -setup -setup_margin 0
set setup_hold [new_hold_cells $cells_before]
set cells_before [instance_names]
# The delay cells are freed for hold repair, as in the clock stage. With plain buffers alone the
# netlist with the register-file gates took 3,613 of them here, and one gcell edge in the band
# between the macro rows ended a track over capacity.
set route_hold_options {}
source [flow_file REPAIR_HOOK]
unset_dont_use $tech(hold_buffers)
repair_timing -hold -hold_margin 6 {*}$route_hold_options
set_dont_use $tech(dont_use)
set route_hold [new_hold_cells $cells_before]
detailed_placement
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
check_overflow $congestion_report
name_hold_cells $setup_hold route_setup
name_hold_cells $route_hold route
check_placement

estimate_parasitics -global_routing
report_stage grt_repaired
write_rc_estimate $reports/rc_grt.csv $results/grt_estimate.spef
source [flow_file ESTIMATE_HOOK]
write_timing_table grt $reports/timing_grt.csv {estimate_parasitics -global_routing}

# antennas
# The kit's LEF carries no antenna rules, so this normally finds nothing. It still runs, so a
# platform that gains rules is repaired here and not only reported at sign-off.
set antenna_count [check_antennas -report_file $reports/antenna_grt.rpt]
if {$antenna_count > 0} {
    repair_antennas
}
write_db $results/grt_repaired.odb

# detailed route
set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set drc_count 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
write_db $results/route.odb
write_def $results/route.def
if {$drc_count > 0} {
    flow_fail "detailed route left $drc_count violations (see $drc_report)"
}
set antenna_count [check_antennas -report_file $reports/antenna_route.rpt]
if {$antenna_count > 0} {
    flow_fail "$antenna_count antenna violations after detailed route"
}

# port skew on extraction
# The clock stage holds the port registers within 25 ps of the mean arrival, which leaves 20 ps of
# the specification's 45.45 ps for the change to routed wires. A tree that grows by more than half
# of that in routing stops here, before the sign-off.
extract_parasitics -for_timing -ext_model_file $tech(platform)/rcx_patterns.rules
check_port_skew route $reports/clock_arrivals_route.csv $reports/port_skew_route.txt 40

write_timing_table route $reports/timing_route.csv {extract_parasitics -for_timing -ext_model_file $tech(platform)/rcx_patterns.rules}
