# Hand-off views of the final layout, one corner (VIEW_CORNER) a session: the timing model,
# parasitics, abstract and netlist (VIEW_PART model), or the SDC of one mode (VIEW_PART sdc, with
# VIEW_MODE), which reads the parasitics that the corner's model session wrote

source $::env(FLOW_DIR)/setup.tcl

set results [flow_env RESULT_DIR]
set reports [flow_env REPORT_DIR]
file mkdir $results $reports
set mode [flow_env VIEW_MODE]
set part [flow_env VIEW_PART]
set corner [flow_env VIEW_CORNER]
if {$part ni {model sdc}} {
    flow_fail "VIEW_PART is $part, not model or sdc"
}
if {$part eq "model" && $mode ne "func"} {
    flow_fail "the timing model is written in the functional mode, not $mode"
}

# A session has its corner alone, as the setup read it. With several corners loaded every view
# gets the slow clock-to-output, and the port budgets of an SDC take the register nearest the
# mean arrival over all corners, where the sign-off, one corner a session, takes the one nearest
# that corner's mean. The SDC is therefore written for each corner.
define_scene $corner -liberty $tech(lib,$corner)
source $tech(layer_rc)

# The constraints are read without their driving cells, which go back into the written SDC as they
# stand. The model writer takes no driving cell in any case and drives each input with an ideal ramp.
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
set view_sdc $results/${design}_${mode}_${corner}_views.sdc
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file
set ::env(SDC) $view_sdc

# parasitics of the corner: the final SPEF, which the sign-off's extractor wrote with the vias'
# resistance (flow/extract.tcl). The kit has one set of extraction rules, so each corner's file
# holds the same parasitics.
# The constraints come after the parasitics, so that the port budgets take their reference pin
# from the extracted clock tree, as the sign-off does.
set spef $results/${design}_$corner.spef
if {$part eq "model"} {
    file copy -force [flow_file FINAL_SPEF] $spef
}
if {![file isfile $spef]} {
    flow_fail "$spef does not exist: the corner's model session writes it"
}
read_spef $spef

set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]
check_constraints $reports/views_${part}_${mode}_$corner.rpt

if {$part eq "sdc"} {
    # The driving cells are added as the constraints give them.
    set hand_off $results/${design}_${mode}_$corner.sdc
    write_sdc -map_hpins $hand_off
    set file [open $hand_off a]
    puts $file "# driving cells\n[join $driving_cells \n]"
    close $file
    exit
}

# The timer counts an output load set after the parasitics wrongly until they are read again.
read_spef $spef
set model $results/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $model

# Slew index of the inputs' setup and hold tables
# The model writer drives every input with an ideal ramp, and the timer adds the slew that the
# port's wire gives a step to the ramp's slew in full. The sign-off drives the port with a cell,
# and there the two add about as the root of the sum of their squares. In the view check of run
# r23 the full sum made scan_in, whose wires are the longest of the inputs, 5.4 ps pessimistic in
# setup and 4.6 ps optimistic in hold at SS. Each table is therefore moved to the pin slews that
# give its first cell, by that root, the slew at which the table was taken.
set_input_transition 0 [all_inputs -no_clocks]
set wire_slews {}
foreach port [all_inputs -no_clocks] {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 0} {
        continue
    }
    # With several loads, setup takes the least step slew and hold the greatest, which
    # moves each the least toward optimism.
    foreach edge {rise fall} {
        set late [lmap pin $loads {get_property $pin slew_max_$edge}]
        set early [lmap pin $loads {get_property $pin slew_min_$edge}]
        dict set wire_slews [get_full_name $port] setup $edge [tcl::mathfunc::min {*}$late]
        dict set wire_slews [get_full_name $port] hold $edge [tcl::mathfunc::max {*}$early]
    }
}

set file [open $model]
set model_lines [split [read -nonewline $file] \n]
close $file
set axes {}
set template ""
set pin ""
set check ""
set tables 0
set moved_pins {}
set written {}
foreach line $model_lines {
    lappend written $line
    set text [string trim $line]
    if {[regexp {^lu_table_template\((\S+)\) \{$} $text -> template]} {
        continue
    }
    if {$template ne ""} {
        if {$text eq "\}"} {
            set template ""
        } elseif {[regexp {^variable_(\d) : constrained_pin_transition;$} $text -> axis]} {
            dict set axes $template axis $axis
        } elseif {[regexp {^index_(\d)\("([^"]*)"\);$} $text -> axis values]} {
            dict set axes $template index_$axis [split $values ,]
        }
        continue
    }
    if {[regexp {^pin\("([^"]+)"\) \{$} $text -> pin] || $text eq "timing() \{"} {
        set check ""
        continue
    }
    regexp {^timing_type : (setup|hold)_(rising|falling);$} $text -> check
    if {$check eq "" || ![dict exists $wire_slews $pin]
        || ![regexp {^(rise|fall)_constraint\((\S+)\) \{$} $text -> edge name]} {
        continue
    }
    if {![dict exists $axes $name axis]} {
        flow_fail "model table $name of input $pin has no constrained pin slew"
    }
    set axis [dict get $axes $name axis]
    set step [dict get $wire_slews $pin $check $edge]
    set index {}
    foreach slew [dict get $axes $name index_$axis] {
        lappend index [format %.3f [expr {sqrt(($slew + $step) ** 2 - $step ** 2)}]]
    }
    regexp {^\s*} $line indent
    lappend written "$indent  index_$axis\(\"[join $index ,]\"\);"
    incr tables
    dict set moved_pins $pin 1
}
if {$tables == 0} {
    flow_fail "no input table of $model was moved for its wire"
}
set file [open $model w]
puts $file [join $written \n]
close $file
puts "model: $tables setup and hold tables of [dict size $moved_pins] inputs moved for their wires"

# The netlist leaves out the fillers of every threshold flavour, as the final one does. The set-up
# lists only the LVT fillers, and the finishing stage placed their twins too.
if {$corner eq "SS"} {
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
