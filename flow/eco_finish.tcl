# Metal-only ECO: final checks, netlist and extraction of the spliced layout

source $::env(FLOW_DIR)/setup.tcl

set results [flow_env RESULT_DIR]
set reports [flow_env REPORT_DIR]
file mkdir $results $reports

set block [ord::get_db_block]

# changed nets
set changed_file [open [flow_file ECO_CHANGED]]
set changed [split [string trim [read $changed_file]] \n]
close $changed_file
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        flow_fail "changed net $name is not in the final layout"
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        flow_fail "changed net $name has $pins pins and no wire"
    }
    set antenna_count [check_antennas -net $name]
    if {$antenna_count > 0} {
        flow_fail "changed net $name has $antenna_count antenna violations"
    }
    puts "eco finish: $name, $pins pins, [expr {[$net getWire] eq "NULL" ? "no wire" : "routed"}]"
}

# dont_touch marks of the spare cells, as read back from the database
set spare_file [open [flow_file SPARE_REPORT]]
set spare_text [read $spare_file]
close $spare_file
if {![regexp -line {^dont_touch_gates (\d+)$} $spare_text -> gates_expected]
    || ![regexp -line {^dont_touch_tie_nets (\d+)$} $spare_text -> tie_nets_expected]
    || ![regexp -line {^dont_touch_other_cells (\d+)$} $spare_text -> other_cells_expected]
    || ![regexp -line {^dont_touch_other_nets (\d+)$} $spare_text -> other_nets_expected]} {
    flow_fail "[flow_file SPARE_REPORT] gives no dont_touch counts"
}
set gates_marked 0
set other_cells_marked 0
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    if {[regexp {^spare_\d+_} [$inst getName]]} {
        incr gates_marked
    } else {
        incr other_cells_marked
    }
}
set nets_marked 0
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        incr nets_marked
    }
}
set nets_expected [expr {$tie_nets_expected + $other_nets_expected}]
puts "eco finish: $gates_marked spare gates, $other_cells_marked other cells and $nets_marked nets dont_touch"
if {$gates_marked != $gates_expected || $other_cells_marked != $other_cells_expected || $nets_marked != $nets_expected} {
    flow_fail "$gates_marked spare gates, $other_cells_marked other cells and $nets_marked nets dont_touch in the\
        database, where the final stage marked $gates_expected, $other_cells_expected and $nets_expected"
}

# final checks
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/eco_pdn_$net.rpt} message]} {
        flow_fail "power grid $net: $message"
    }
}
set drc_report $reports/eco_drc.rpt
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$drc_count > 0} {
    flow_fail "$drc_count routing violations in the final layout (see $drc_report)"
}
set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
if {$antenna_count > 0} {
    flow_fail "$antenna_count antenna violations"
}

# Opens of the wiring and the spacing of non-default rules are checked by the router's own
# checks. The stage stops without them, since nothing else here finds an open.
source [flow_file CHECK_HOOK]

# netlist
set fillers {}
foreach filler $tech(fillers) {
    regexp {^(.*_ASAP7_75t_)[A-Z]+$} $filler -> stem
    foreach flavour {L R SL} {
        if {[[ord::get_db] findMaster $stem$flavour] ne "NULL"} {
            lappend fillers $stem$flavour
        }
    }
}
write_verilog -remove_cells [concat $fillers $tech(tap)] $results/$design.v

# The final SPEF is extracted from the DEF in a step of its own (flow/extract.tcl), with the
# sign-off's extractor.
