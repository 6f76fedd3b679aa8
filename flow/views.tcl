# Hand-off views of the final layout in one corner and one mode (VIEW_CORNER, VIEW_MODE)

source $::env(FLOW_DIR)/setup.tcl

set results [flow_env RESULT_DIR]
set reports [flow_env REPORT_DIR]
file mkdir $results $reports
set corner [flow_env VIEW_CORNER]
set mode [flow_env VIEW_MODE]

# This corner alone, as the setup read it. With several corners loaded every view gets the slow
# clock-to-output.
define_scene $corner -liberty $tech(lib,$corner)
source $tech(layer_rc)

# The views are written from the constraints without their driving cells, which the timing model
# would otherwise count into every arc.
set sdc [flow_file SDC]
set file [open $sdc]
set lines [lmap line [split [read $file] \n] {expr {[string match "set_driving_cell *" [string trim $line]] ? [continue] : $line}}]
close $file
set view_sdc $results/${design}_${mode}_views.sdc
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file
set ::env(SDC) $view_sdc

set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]
check_constraints $reports/views_${mode}_$corner.rpt

# parasitics of this corner
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $results/${design}_$corner.spef
read_spef $results/${design}_$corner.spef

write_sdc -map_hpins $results/${design}_$mode.sdc
if {$mode eq "func"} {
    write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
}
# The netlist leaves out the fillers of every threshold flavour, as the final one does. The set-up
# lists only the LVT fillers, and the finishing stage placed their twins too.
if {$mode eq "func" && $corner eq "SS"} {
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
