# Libraries, design and constraints, read at the start of every layout stage

source $::env(FLOW_DIR)/settings.tcl
source $::env(TECH_TCL)

set thread_count 4
if {[info exists ::env(THREADS)]} {
    set thread_count $::env(THREADS)
}
set_thread_count $thread_count

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc flow_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flow_fail "$name is not set"
    }
    return $::env($name)
}

proc flow_file {name} {
    set path [flow_env $name]
    if {![file isfile $path]} {
        flow_fail "$name names $path, which does not exist"
    }
    return $path
}

# libraries, slow corner, or the one corner of a view
foreach lef $tech(lef) {
    read_lef $lef
}
set lib_corner SS
if {[info exists ::env(VIEW_CORNER)]} {
    set lib_corner $::env(VIEW_CORNER)
}
foreach lib $tech(lib,$lib_corner) {
    read_liberty $lib
}

# design, from the netlist or from the previous stage
if {[info exists ::env(STAGE_INPUT)]} {
    read_db [flow_file STAGE_INPUT]
} else {
    read_verilog [flow_file NETLIST]
    link_design $design
}

# the vias' resistance, put onto the cut layers before the extractions that leave the flow
source $::env(FLOW_DIR)/via_resistance.tcl

set_dont_use $tech(dont_use)
source $tech(layer_rc)

# The timer's own settings, which hold every stage to the sign-off's reading of a gate's inputs
source [flow_file TIMER_HOOK]

# Routing layers need the tracks, which the floorplan stage makes.
proc set_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}
if {[info exists ::env(STAGE_INPUT)]} {
    set_layers
}

# Constraints are read with every object query made strict, so that a pattern that matches nothing
# stops the stage. The timer alone would only warn and drop the constraint.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {margin} {
    set ::setup_margin $margin
    foreach command $::strict_queries {
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list @ $command] {
            set found [::loose_@ {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                flow_fail "constraint matches nothing: @ $args"
            }
            return $found
        }]
    }
    set status [catch {read_sdc [flow_file SDC]} message]
    foreach command $::strict_queries {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$status} {
        flow_fail "constraints: $message"
    }
}

# An endpoint without a constraint, an unclocked register or a combinational loop stops the stage.
proc check_constraints {report} {
    with_output_to_variable found {
        check_setup -verbose -no_clock -no_output_delay -unconstrained_endpoints -multiple_clock -loops -generated_clocks
    }
    set file [open $report w]
    puts $file $found
    close $file
    # An input port that drives nothing (the reserved bits of the quad word) is listed once the
    # port delays take a reference pin after the tree, although no path starts there.
    set block [ord::get_db_block]
    set listed {}
    set unread {}
    foreach line [split $found "\n"] {
        set name [string trim $line]
        if {[string match "Warning*" $name] || $name eq ""} {
            continue
        }
        lappend listed $name
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [$port getNet] ne "NULL"
            && [llength [[$port getNet] getITerms]] == 0} {
            lappend unread $name
        }
    }
    set warnings [regexp -all -line {^Warning.*$} $found]
    set only_unread [expr {$warnings == 1 && [regexp {unconstrained endpoints} $found]
        && [llength $listed] > 0 && [llength $listed] == [llength $unread]}]
    if {$warnings > 0 && !$only_unread} {
        regexp -line {^Warning.*$} $found line
        flow_fail "check_setup: $line (see $report)"
    }
}

# Every supply pin must be on its own net, also those of cells added since the last stage.
proc connect_supplies {} {
    global_connect
    set connected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                flow_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
            incr connected
        }
    }
    puts "global connect: $connected supply pins"
}

# Macros must lie inside the core, on the manufacturing grid, and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} {
            flow_fail "macro $name is not placed"
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach value $corners {
            if {$value % $grid} {
                flow_fail "macro $name is off the manufacturing grid"
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                flow_fail "macro $name overlaps $other"
            }
        }
        lappend boxes $name $corners
    }
    puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# The port that clocks a pin, traced back through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# hold cells by stage
# Each repair names its cells hold<n>. They are renamed hold_<stage>_<n> right after the repair,
# so that the final netlist tells which stage put each one in.
proc instance_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc new_hold_cells {before} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^hold[0-9]+$} $name] && ![dict exists $before $name]} {
            lappend found $inst
        }
    }
    return $found
}

proc name_hold_cells {insts stage} {
    foreach inst $insts {
        set name hold_${stage}_[string range [$inst getName] 4 end]
        if {![$inst rename $name]} {
            flow_fail "hold cell [$inst getName] cannot take the name $name"
        }
    }
    puts "hold cells: [llength $insts] named hold_${stage}_*"
    return [llength $insts]
}

# scan chain records, one row for each element in shift order
proc write_scan_order {file chains} {
    set out [open $file w]
    puts $out "chain,position,instance"
    dict for {chain insts} $chains {
        set position 0
        foreach inst $insts {
            puts $out "$chain,$position,[$inst getName]"
            incr position
        }
    }
    close $out
}

# tables of the stage's timing and wire R and C
source $::env(FLOW_DIR)/stage_tables.tcl
