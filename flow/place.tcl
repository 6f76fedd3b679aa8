# Placement stage: first placement, pins and scan chains, then timing-driven placement and repair

source $::env(FLOW_DIR)/setup.tcl

set results [flow_env RESULT_DIR]
set reports [flow_env REPORT_DIR]
file mkdir $results $reports

read_constraints $tech(margin,place)

# first placement, for the pins and the scan order
global_placement -skip_io -density $place_density
source $::env(FLOW_DIR)/pins.tcl

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/port_buffers.tcl

# spare cells, fixed before the routability-driven placement so that it sees them
source $::env(FLOW_DIR)/spares.tcl
connect_supplies
check_constraints $reports/place_check_setup.rpt

# global placement
# Routability aims below the full routing capacity (place_routability_target). The repair and
# hold buffers added after placement land among the cells, and with a full aim single gcell edges
# in the band between the macro rows ended over capacity on M2.
global_placement -timing_driven -routability_driven -density $place_density \
    -routability_target_rc_metric $place_routability_target
write_db $results/global_place.odb
write_def $results/global_place.def

# register-file clock gates
# The gate of each macro clock pin is found as the pin's driver and moved into the pin channel
# beside the pin, just outside the macro's halo, before legalization. The clock stage takes the
# gates' clock pins as the ends of the macro branch.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gate_clearance [expr {round(($macro_halo + 0.27) * $dbu)}]
set channel_width [expr {round($pin_channel * $dbu)}]
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    set macro_middle [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            flow_fail "macro [$inst getName] has no net on $pin"
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tech(clock_gates)} {
            flow_fail "[$inst getName]/$pin is not driven by a clock gate"
        }
        set gate [$driver getInst]
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set side [expr {$pin_x > $macro_middle ? 1 : -1}]
        set gate_width [[$gate getMaster] getWidth]
        set gate_height [[$gate getMaster] getHeight]
        if {$side > 0} {
            set x [expr {[$macro_box xMax] + $gate_clearance}]
        } else {
            set x [expr {[$macro_box xMin] - $gate_clearance - $gate_width}]
        }
        $gate setLocation $x [expr {$pin_y - $gate_height / 2}]
        $gate setPlacementStatus PLACED
        lappend macro_gates [list $gate $iterm $side]
    }
}
if {[llength $macro_gates] != 2 * $macro_count} {
    flow_fail "found [llength $macro_gates] macro clock gates, expected [expr {2 * $macro_count}]"
}

# test enable of the macro gates
# scan_mode opens every macro gate. On the port's own buffer the 32 gates along both macro rows
# gave its net 127 ps of slew at SS, which the sign-off's timer carries through the gates where
# scan_mode is held constant, so that the block's timing model read one output 5.1 ps early
# (run r19). A buffer in each pin channel takes the gates there, and a buffer beside the port's
# own drives those, so that the port's net stays as short as it was before the gates.
set mode_loads [[[$block findBTerm scan_mode] getNet] getITerms]
if {[llength $mode_loads] != 1 || [[[lindex $mode_loads 0] getInst] getMaster] ne [$db findMaster $port_buffer_cell]} {
    flow_fail "scan_mode does not drive its port buffer alone"
}
set port_buffer [[lindex $mode_loads 0] getInst]
set test_buffer [$db findMaster $scan_enable_buffer]
set test_root [odb::dbInst_create $block $test_buffer macro_gate_test_root]
set test_net [odb::dbNet_create $block macro_gate_test_root_out]
[$test_root findITerm A] connect [[$port_buffer findITerm Y] getNet]
[$test_root findITerm Y] connect $test_net
$test_root setLocation [[$port_buffer getBBox] xMin] [[$port_buffer getBBox] yMin]
$test_root setPlacementStatus PLACED
$test_root setDoNotTouch 1
set channels [dict create]
foreach entry $macro_gates {
    set gate [lindex $entry 0]
    set enable [$gate findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
        flow_fail "clock gate [$gate getName] has no test enable"
    }
    set macro_box [[[lindex $entry 1] getInst] getBBox]
    set edge [expr {[lindex $entry 2] > 0 ? [$macro_box xMax] : [$macro_box xMin] - $channel_width}]
    set key [expr {round(double($edge) / $dbu)}],[expr {[$macro_box yMin] > [[$block getCoreArea] yMin] + 1 ? 1 : 0}]
    dict lappend channels $key $enable
}
set index 0
foreach key [lsort [dict keys $channels]] {
    set name macro_gate_test_$index
    set buffer [odb::dbInst_create $block $test_buffer $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $test_net
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach enable [dict get $channels $key] {
        $enable disconnect
        $enable connect $net
        set box [[$enable getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength [dict get $channels $key]]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr index
}

# Buffers that placement had put on the old net and that now drive nothing go.
set removed 1
set spent 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst isDoNotTouch] || ![string match BUF* [$master getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr spent
            set removed 1
        }
    }
}
puts "macro gate test enables: $index buffers, $spent spent buffers removed"

# repair and legalization
estimate_parasitics -placement
repair_design
connect_supplies
detailed_placement
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement: $message"
}

# Each gate must still stand in its pin channel once legal.
set report [open $reports/place_macro_gates.txt w]
foreach entry $macro_gates {
    lassign $entry gate iterm side
    set gate_box [$gate getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    if {$side > 0} {
        set inside [expr {[$gate_box xMin] - [$macro_box xMax]}]
    } else {
        set inside [expr {[$macro_box xMin] - [$gate_box xMax]}]
    }
    set rise [expr {([$gate_box yMin] + [$gate_box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    puts $report [format "%s %s/%s channel_offset_um %.3f pin_dy_um %.3f" [$gate getName] \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$inside / double($dbu)}] [expr {$rise / double($dbu)}]]
    if {$inside < 0 || $inside + [$gate_box dx] > $channel_width} {
        flow_fail "clock gate [$gate getName] left the pin channel of [[$iterm getInst] getName]"
    }
}
close $report
check_macros
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/place_pdn_$net.rpt} message]} {
        flow_fail "power grid $net: $message"
    }
}

# timing at the slow corner
# Repair ran against the stage margin. The report reads the constraints again without it, so
# its slack compares with sign-off.
estimate_parasitics -placement
proc report_stage_timing {file} {
    with_output_to_variable worst {report_worst_slack -max -digits 1}
    with_output_to_variable total {report_tns -digits 1}
    set out [open $file w]
    puts $out "setup_margin_ps $::setup_margin"
    puts $out "wns_ps [lindex $worst end]"
    puts $out "tns_ps [lindex $total end]"
    close $out
}
report_stage_timing $reports/place_timing_margin.txt
read_constraints 0
estimate_parasitics -placement
report_stage_timing $reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt
write_timing_table place $reports/timing_place.csv {estimate_parasitics -placement}

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
