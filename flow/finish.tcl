# Finishing stage: fillers, final checks, final database and netlist, extraction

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
source $tech(layer_rc)

set ::clock_tree_built 1
read_constraints $tech(margin,route)
set_propagated_clock [all_clocks]
check_constraints $reports/finish_check_setup.rpt

# fillers
# Each threshold flavour has its own implant layer, so a gap next to an RVT or SLVT cell takes
# the filler of that flavour. The set-up lists the LVT fillers, and their twins are added here.
set fillers {}
foreach filler $tech(fillers) {
    regexp {^(.*_ASAP7_75t_)[A-Z]+$} $filler -> stem
    foreach flavour {L R SL} {
        if {[[ord::get_db] findMaster $stem$flavour] ne "NULL"} {
            lappend fillers $stem$flavour
        }
    }
}
filler_placement $fillers
global_connect

# final checks
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/finish_pdn_$net.rpt} message]} {
        flow_fail "power grid $net: $message"
    }
}
set drc_report $reports/finish_drc.rpt
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$drc_count > 0} {
    flow_fail "$drc_count routing violations after fillers (see $drc_report)"
}
set antenna_count [check_antennas -report_file $reports/finish_antenna.rpt]
if {$antenna_count > 0} {
    flow_fail "$antenna_count antenna violations"
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells [concat $fillers $tech(tap)] $results/$design.v

# extraction
# The R/C table compares wires layer by layer, and the global-route estimate holds the vias apart
# (its row 'Not on a layer'), so the table's extraction leaves the vias at 0 ohm. The table
# compares the layout tool's estimate with its own extraction.
# The final SPEF is extracted from the DEF in a step of its own (flow/extract.tcl), with the
# sign-off's extractor. The timing report below is on the layout tool's extraction with the
# vias, which reads more capacitance (run r25).
# The kit has one set of extraction rules, so both corners read the same parasitics.
# An extraction reaches the timer only with -for_timing: without it the timer sees no wires.
# Up to commit d71aaa1 the report below was timed so, and read hold at -42.7 ps and setup at
# +66.8 ps at SS on release 1.3's base layout, where the extraction gives +19.6 and +27.7 ps
# (run r30). The table's extraction is written to a SPEF and needs no timer.
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $reports/rc_extracted_wires.spef
write_rc_extracted $reports/rc_extracted.csv $reports/rc_extracted_wires.spef
set_via_resistance
extract_parasitics -for_timing -ext_model_file $tech(platform)/rcx_patterns.rules

# The timer must see the extracted wires: every hundredth routed signal net is asked for its wire
# capacitance, and one that reads none stops the stage.
set sampled 0
set bare {}
set routed_index 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
    }
    if {[incr routed_index] % 100 != 1} {
        continue
    }
    incr sampled
    with_output_to_variable text {
        report_net [get_nets [$net getName]]
    }
    if {![regexp {Wire capacitance: *([-0-9.eE+]+)} $text -> wire_cap]} {
        flow_fail "report_net gave no wire capacitance for [$net getName]"
    }
    if {$wire_cap <= 0} {
        lappend bare [$net getName]
    }
}
if {$sampled == 0} {
    flow_fail "no routed signal net to sample for the timer's parasitics"
}
if {[llength $bare]} {
    flow_fail "the timer sees no wire capacitance on [llength $bare] of $sampled sampled nets, first [lindex $bare 0]"
}
puts "final: the timer sees wires on all $sampled sampled nets"

set file [open $reports/timing_final.txt w]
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
    report_design_area
}
puts $file $text
close $file
puts "final: [join [split [string trim $text] \n] {, }]"
