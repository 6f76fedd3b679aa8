# Synthesis of the slice with gatesyn: gatesyn tools/synth.tcl LANES OUT_DIR TECH_TCL FILE_LIST

lassign $argv lanes out tech_file file_list
if {$lanes eq "" || $out eq "" || $tech_file eq "" || $file_list eq ""} {
    error "usage: gatesyn tools/synth.tcl LANES OUT_DIR TECH_TCL FILE_LIST"
}
source $tech_file
file mkdir $out

set_thread_count 4

# libraries, LVT first, macro last
read_liberty {*}$tech(lib,SS)
set_dont_use $tech(dont_use)

# sources in the order of the file list
set sources {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} continue
    if {![file isfile $line]} {
        error "$file_list names $line, which does not exist"
    }
    lappend sources $line
}
close $list
read_rtl -top rop -parameter LANES=$lanes {*}$sources

# Registers keep their names and are never merged or inverted, so the RTL check and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints, with the synthesis margin on top of the uncertainty
set ::setup_margin $tech(margin,synth)
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The constraints count port budgets from the mean clock arrival at the registers. A zero network
# latency makes synthesis count them from the ideal edge at the registers too, in place of the
# clock source, which would move every port by its estimate of the tree.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay as written, even where an enable is constant.
set kept [get_cells -filter "ref_name =~ ICG*" *]
if {[llength $kept] == 0} {
    error "no instantiated clock gate was found"
}
set_dont_touch $kept

# Nets at the unit ports keep their names and their own drivers, so that a later metal-only fix
# finds them by name. The top level only wires the units together, so these are its nets, less
# the block's ports. A kept net gets no buffers here, and the broadcast nets (the engine's slot
# ownership, write masks and resets, up to 792 pins) then put the clock out of reach of
# synthesis, which relaxes every path (302 ps by its estimate). Nets of more than 16 pins are
# therefore left to synthesis. quad_ok of the tile control is kept too: it qualifies the
# pipeline's read enable, which a fix on one spare gate needs as a net of its own.
set port_names {}
foreach port [get_ports *] {
    lappend port_names [get_full_name $port]
}
set kept_nets {}
set broadcast 0
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[string first . $name] >= 0 || $name in $port_names} continue
    if {[llength [get_pins -quiet -of_objects $net]] > 16} {
        incr broadcast
        continue
    }
    lappend kept_nets $net
}
lappend kept_nets {*}[get_nets u_tiles.u_ctrl.quad_ok]
foreach name {pipe_ren rd_needs_tile rd_tile_wait} {
    if {[llength [get_nets -quiet $name]] != 1} {
        error "the unit port net $name was not found"
    }
}
set_dont_touch $kept_nets
puts "kept nets at the unit ports: [llength $kept_nets], broadcast nets left free: $broadcast"

# The reset pins' scan bypass gates keep their nets, so that in functional mode each pin reaches
# no logic but its synchronizers' first flops, whatever form the bypass muxes take.
# The FIFO synchronizers' gates read the same pins as the FIFO's own and may come as one net.
set bypass_nets [get_nets {u_resets.u_*.bypass u_resets.fifo_bypass}]
puts "reset bypass nets: [lmap net $bypass_nets {get_full_name $net}]"
foreach name {u_resets.u_core.bypass u_resets.u_ring.bypass} {
    if {[llength [get_nets -quiet $name]] != 1} {
        error "the reset bypass net $name was not found"
    }
}
set_dont_touch $bypass_nets

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 200000 -format end -as_given > $out/endpoints_all.txt
report_checks -path_count 5 > $out/paths.txt
report_checks -from [get_ports ring_rst_n] -to [get_ports ring_out_valid] > $out/ring_reset.txt
report_self_check > $out/self_check.txt

# cells by unit, from the first part of each instance name
set counts [dict create]
set areas [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name .] 0]
    if {$unit eq $name || ![string match u_* $unit]} {
        set unit "(top and unnamed)"
    }
    dict incr counts $unit
    set area [get_property $cell area]
    dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
}
set report [open $out/cells_by_unit.txt w]
puts $report [format "%-22s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-22s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    incr total_cells [dict get $counts $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-22s %8d %12.1f" total $total_cells $total_area]
close $report

write_netlist -flat $out/rop.v
