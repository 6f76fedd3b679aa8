# Metal-only ECO: the netlist edit on the final database, with the wires of the changed nets taken off

source $::env(FLOW_DIR)/setup.tcl

set results [flow_env RESULT_DIR]
set reports [flow_env REPORT_DIR]
file mkdir $results $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# net queries
# Synthesis keeps a hierarchical net under its flat name, which the database may hold with the
# dots escaped. Both spellings are tried, and nothing else, so that no other net can answer.
proc eco_net {name} {
    set found {}
    foreach spelling [lsort -unique [list $name [string map {. \\.} $name]]] {
        set net [$::block findNet $spelling]
        if {$net ne "NULL"} {
            lappend found $net
        }
    }
    if {[llength $found] == 0} {
        flow_fail "net $name is not in the design"
    }
    if {[llength $found] > 1} {
        flow_fail "net $name is in the design under two spellings"
    }
    return [lindex $found 0]
}

# The driving pin of a net, or its input port where ports may drive it.
proc eco_driver {net {ports 0}} {
    set drivers [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }]
    if {$ports} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers $bterm
            }
        }
    }
    if {[llength $drivers] == 0} {
        flow_fail "net [$net getName] has no driver[expr {$ports ? "" : " among the cells"}]"
    }
    if {[llength $drivers] > 1} {
        flow_fail "net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

proc eco_loads {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }
}

proc eco_pin_name {pin} {
    if {[catch {$pin getInst} inst]} {
        return [$pin getName]
    }
    return [$inst getName]/[[$pin getMTerm] getName]
}

# centre of a pin's shapes, in microns
proc eco_pin_xy {pin} {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A dont_touch cell refuses any change of its pins' nets (ODB-0370), and a dont_touch net refuses
# to let a pin go (ODB-0372). The mark is lifted for the move and set again after it.
proc eco_move {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $net $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    puts "eco: [eco_pin_name $iterm] from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

# dont_touch marks of the base outside the spare groups
# A DEF carries no dont_touch, so the final stage, which reads the ECO layout from its DEF, sets
# these marks again from this list. The spare groups' marks are set there by their own rule.
set dont_touch_file [open $reports/base_dont_touch.txt w]
set dont_touch_count 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ![regexp {^spare_\d+_} [$inst getName]]} {
        puts $dont_touch_file "inst [$inst getName]"
        incr dont_touch_count
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && ![regexp {^spare_\d+_} [$net getName]]} {
        puts $dont_touch_file "net [$net getName]"
        incr dont_touch_count
    }
}
close $dont_touch_file
puts "eco: $dont_touch_count dont_touch marks of the base outside the spare groups"

# cells before the edit
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the edit, whose last file lists the nets that it changed in eco_changed
set eco_changed {}
foreach edit [flow_env ECO_EDIT] {
    if {![file isfile $edit]} {
        flow_fail "edit file $edit does not exist"
    }
    source $edit
}
if {[llength $eco_changed] == 0} {
    flow_fail "the edit changed no net"
}

# A metal-only change keeps every cell, fill included, as it was.
set cell_changes 0
set removed 0
dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco: cell $name was removed"
        incr removed
    } elseif {$state ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: cell $name was moved or resized"
        incr cell_changes
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before] + $removed}]
if {$added > 0} {
    puts "eco: $added cells were added"
}
if {$cell_changes + $removed + $added > 0} {
    flow_fail "the edit changed cells, which a metal-only ECO may not"
}

# wires of the changed nets
set list_file [open $results/changed_nets.txt w]
foreach name [lsort -unique $eco_changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        flow_fail "changed net $name is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    puts $list_file $name
    puts "eco: changed net $name, $pins pins, [expr {$wire eq "NULL" ? "had no wire" : "wire taken off"}]"
}
close $list_file

# patched layout and netlist
set fillers {}
foreach filler $tech(fillers) {
    regexp {^(.*_ASAP7_75t_)[A-Z]+$} $filler -> stem
    foreach flavour {L R SL} {
        if {[[ord::get_db] findMaster $stem$flavour] ne "NULL"} {
            lappend fillers $stem$flavour
        }
    }
}
write_def $results/$design.def
write_verilog -remove_cells [concat $fillers $tech(tap)] $results/$design.v
