# Hand-off views of the final layout: the timing model, parasitics, abstract and netlist of one
# corner (VIEW_CORNER), or the SDC of one mode over every corner (VIEW_MODE alone)

source $::env(FLOW_DIR)/setup.tcl

set results [flow_env RESULT_DIR]
set reports [flow_env REPORT_DIR]
file mkdir $results $reports
set mode [flow_env VIEW_MODE]

# A corner's session has this corner alone, as the setup read it. With several corners loaded
# every view gets the slow clock-to-output. The SDC's session has them all, so that the port
# budgets take the reference pin nearest the mean arrival at every corner.
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER)]
} else {
    set corners {SS TT FF}
    foreach corner {TT FF} {
        foreach lib $tech(lib,$corner) {
            read_liberty $lib
        }
    }
}
foreach corner $corners {
    define_scene $corner -liberty $tech(lib,$corner)
}
source $tech(layer_rc)

# The timing model is written from the constraints without their driving cells, which it would
# otherwise count into every arc.
set sdc [flow_file SDC]
set file [open $sdc]
set lines {}
set driving_cells {}
foreach line [split [read $file] \n] {
    if {[string match "set_driving_cell *" [string trim $line]]} {
        lappend driving_cells $line
    } else {
        lappend lines $line
    }
}
close $file
set view_sdc $results/${design}_${mode}_views.sdc
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file
set ::env(SDC) $view_sdc

# parasitics, one set for every corner
# The constraints come after the parasitics, so that the port budgets take their reference pin
# from the extracted clock tree, as the sign-off does.
if {[llength $corners] == 1} {
    set corner [lindex $corners 0]
    set spef $results/${design}_$corner.spef
    extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules -for_timing
}

set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]
check_constraints $reports/views_${mode}_[join $corners _].rpt

# The driving cells are added as the constraints give them. Written by write_sdc in a session
# with several corners, they would name the slow library.
if {[llength $corners] > 1} {
    set hand_off $results/${design}_$mode.sdc
    write_sdc -map_hpins $hand_off
    set file [open $hand_off a]
    puts $file "# driving cells\n[join $driving_cells \n]"
    close $file
} else {
    # The timer counts an output load set after the parasitics wrongly until they are read again.
    read_spef $spef
    write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
}

# The netlist leaves out the fillers of every threshold flavour, as the final one does. The set-up
# lists only the LVT fillers, and the finishing stage placed their twins too.
if {$corners eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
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
}
