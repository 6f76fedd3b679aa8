# Timing sessions of the hand-off view check, one corner each

proc views_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc views_file {name} {
    set path [views_env $name]
    if {![file isfile $path]} {
        error "$name names $path, which does not exist"
    }
    return $path
}

# Report text of a command. A failing command stops the session.
proc capture {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        error $message
    }
    return $text
}

proc result {args} {
    puts $::result_file [join $args " "]
}

# Worst slack of each port group, the ports of one bus or one single port. Clock ports are left
# to the latency figures.
proc port_groups {} {
    set groups {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        regsub {\[\d+\]$} $name {} group
        dict lappend groups $group $port
    }
    return $groups
}

# The worst slack. In the flat block, for an input group whose worst path is bounded by
# set_max_delay, the bound ignores clock latency, while the model's setup arcs carry the early
# clock arrival at each capturing register. Of the bounded paths from the group, one to each
# register, the one with the least slack plus that arrival is given, with the arrival and the
# number of registers. Bounded paths that end at no register, where constants stop them at a gate,
# have no arc in the model and are counted apart; the worst path must end at a register.
proc group_slack {ports side flat} {
    set direction [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    set worst none
    foreach end [find_timing_paths $direction $ports -path_delay $side -group_path_count 1] {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            error "no slack on a path $direction [get_full_name [lindex $ports 0]]"
        }
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
            set worst_bounded [$end is_path_delay]
            set worst_endpoint [get_full_name [get_property $end endpoint]]
        }
    }
    if {!$flat || $worst eq "none" || !$worst_bounded || $direction eq "-to"} {
        return $worst
    }
    # The path ends are read out before any other timing command, which may free them.
    set ends {}
    foreach end [find_timing_paths -from $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_path_delay]} {
            lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
        }
    }
    set least none
    set registers 0
    set others 0
    foreach end $ends {
        lassign $end endpoint slack
        set clock_pins [get_pins -of_objects [[get_pins $endpoint] instance] -filter "is_register_clock == 1"]
        if {[llength $clock_pins] == 0} {
            if {$endpoint eq $worst_endpoint} {
                error "$endpoint ends the worst bounded path from [get_full_name [lindex $ports 0]] and is no register input"
            }
            incr others
            continue
        }
        if {[llength $clock_pins] != 1} {
            error "$endpoint ends a bounded path and has no single register clock pin"
        }
        set text [capture {report_arrival -digits 4 $clock_pins}]
        if {![regexp {\(\S+ \^\) r ([-\d.]+):} $text -> early]} {
            error "no rising arrival at [get_full_name $clock_pins]:\n$text"
        }
        incr registers
        if {$least eq "none" || $slack + $early < [lindex $least 0] + [lindex $least 3]} {
            set least [list $slack bound [get_full_name $clock_pins] $early]
        }
    }
    if {$registers == 0} {
        error "no bounded path from [get_full_name [lindex $ports 0]] ends at a register"
    }
    return [concat $least registers $registers others $others]
}

proc write_group_slacks {flat} {
    dict for {group ports} [port_groups] {
        result group $group setup {*}[group_slack $ports max $flat]
        result group $group hold {*}[group_slack $ports min $flat]
    }
}

# Least and greatest rising-edge latency of each clock at its sinks, macros' clock pins included
# and, where the design is a timing model, its clock tree arcs.
proc write_latencies {args} {
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set text [capture {report_clock_latency -clocks $name -digits 3 {*}$args}]
        if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n} $text -> least greatest]} {
            error "no rising latency of $name in:\n$text"
        }
        result latency $name $least $greatest
    }
}

# Reference pins of the port delays in a written SDC
proc reference_pins {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set pins {}
    foreach {-> pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
        dict set pins $pin 1
    }
    return [dict keys $pins]
}

# Warnings of the kit's own libraries are left to the kit. The check reads the log after the mark.
# Where VIEWS_LIBRARY_DIR is given, a library with a copy of the same name there is read from the
# copy, and at least one must be.
proc read_libraries {corner} {
    set copies 0
    foreach library $::tech(lib,$corner) {
        if {[info exists ::env(VIEWS_LIBRARY_DIR)]} {
            set copy [file join $::env(VIEWS_LIBRARY_DIR) [file tail [regsub {\.gz$} $library ""]]]
            if {[file isfile $copy]} {
                set library $copy
                incr copies
            }
        }
        read_liberty $library
    }
    if {[info exists ::env(VIEWS_LIBRARY_DIR)]} {
        if {$copies == 0} {
            error "no library of corner $corner has a copy in $::env(VIEWS_LIBRARY_DIR)"
        }
        result library_copies $copies
    }
    puts "views: libraries read"
}

# The flat block: final netlist, parasitics and the functional constraints, with the clock tree
# built. Its constraints are written out for the model session, with the early and late arrival
# of every reference pin of the port delays.
proc flat_session {corner} {
    read_libraries $corner
    read_verilog [views_file VIEWS_NETLIST]
    link_design [views_env VIEWS_TOP]
    read_spef [views_file VIEWS_SPEF]
    set ::clock_tree_built 1
    read_sdc [views_file VIEWS_SDC]
    set_propagated_clock [all_clocks]

    set budgets [views_env VIEWS_BUDGETS]
    write_sdc -digits 4 $budgets
    foreach pin [reference_pins $budgets] {
        set text [capture {report_arrival -digits 4 [get_pins $pin]}]
        set found 0
        foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
            result reference $clock $pin $early $late
            incr found
        }
        if {!$found} {
            error "no rising arrival at reference pin $pin:\n$text"
        }
    }

    write_group_slacks 1

    # The model's clock tree arcs are written without the derates, so the latency it is held to
    # comes from the flat block with the derates taken off.
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    write_latencies
}

# Port delays of the flat block count from a reference pin inside it. The model has no such pin,
# so each delay takes the pin's arrival into its value: the late one for -max, the early one for
# -min, with the sign of an input's arrival or an output's required time.
proc port_delay {command text references} {
    if {![regexp {^\S+ (\S+) -clock \[get_clocks \{(\S+)\}\]} $text -> value clock]} {
        error "cannot read port delay: $text"
    }
    if {[regexp {\-clock_fall|\-reference_pin .*\-reference_pin} $text]} {
        error "port delay on a falling edge or with two reference pins: $text"
    }
    if {![regexp {^(.*) \-reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $text -> head pin tail]} {
        eval $text
        return
    }
    set sides {}
    foreach side {-min -max} {
        if {[string first " $side " "$text "] >= 0} {
            lappend sides $side
        }
    }
    set both [expr {[llength $sides] == 0}]
    if {$both} {
        set sides {-min -max}
    }
    foreach side $sides {
        set key [expr {$side eq "-min" ? "early" : "late"}]
        if {![dict exists $references $clock $pin $key]} {
            error "no arrival of $clock at reference pin $pin"
        }
        set shift [dict get $references $clock $pin $key]
        if {$command eq "set_output_delay"} {
            set shift [expr {-$shift}]
        }
        set words "$command [expr {$value + $shift}]"
        if {$both} {
            append words " $side"
        }
        regsub {^\S+ \S+} "$head$tail" $words line
        eval $line
    }
}

# The rop cell of this corner's Liberty in a wrapper with the same ports, timed with the flat
# block's written constraints. Constraints on the block's inner cells and pins can't reach the
# model and are left out, and one that names a port as well stops the session.
proc model_session {corner} {
    read_libraries $corner
    read_liberty [views_file VIEWS_MODEL]
    read_verilog [views_file VIEWS_NETLIST]
    link_design [views_env VIEWS_TOP]

    set references {}
    set file [open [views_file VIEWS_FLAT_RESULT]]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "reference"} {
            lassign $line -> clock pin early late
            dict set references $clock $pin early $early
            dict set references $clock $pin late $late
        }
    }
    close $file

    set file [open [views_file VIEWS_BUDGETS]]
    set text [read $file]
    close $file
    set command ""
    set left 0
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} {
            continue
        }
        set statement [string trim [string map [list "\\\n" " "] $command]]
        set command ""
        if {$statement eq "" || [string index $statement 0] eq "#"} {
            continue
        }
        set name [lindex [split $statement] 0]
        if {$name eq "current_design"} {
            continue
        }
        if {$name in {set_input_delay set_output_delay}} {
            port_delay $name $statement $references
        } elseif {[regexp {get_cells|get_pins|get_lib_cells|get_nets} $statement]} {
            if {[regexp {get_ports} $statement]} {
                error "constraint on ports and inner objects at once: [string range $statement 0 200]"
            }
            incr left
        } else {
            eval $statement
        }
    }
    if {$command ne ""} {
        error "constraints end in an unfinished command"
    }
    result inner_constraints_left_out $left

    write_group_slacks 0
    write_latencies -include_internal_latency
}

# Worst slack at registers and gates, or at output ports, as the sign-off reports them apart
proc endpoint_slack {side at_port} {
    if {$at_port} {
        set ends [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1 -sort_by_slack]
        return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
    }
    set count 200
    foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        if {![[get_property $end endpoint] is_top_level_port]} {
            return [get_property $end slack]
        }
    }
    error "no register endpoint among the $count worst $side paths"
}

# A hand-off SDC read into a fresh session with the views' netlist and the sign-off's parasitics
# of the corner
proc sdc_session {corner} {
    read_libraries $corner
    read_verilog [views_file VIEWS_NETLIST]
    link_design [views_env VIEWS_TOP]
    read_spef [views_file VIEWS_SPEF]
    read_sdc [views_file VIEWS_SDC]

    # reference pins of the port budgets that no rising clock edge reaches
    foreach pin [reference_pins [views_file VIEWS_SDC]] {
        set text [capture {report_arrival [get_pins $pin]}]
        if {![regexp {\(\S+ \^\) r [-\d.]+:} $text]} {
            result unclocked_reference $pin
        }
    }

    foreach side {max min} check {setup hold} {
        result wns $check [endpoint_slack $side 0]
        result wns output_$check [endpoint_slack $side 1]
    }
}

# session
if {[catch {
    source [views_file TECH_TCL]
    set corner [views_env VIEWS_CORNER]
    set session [views_env VIEWS_SESSION]
    if {$session ni {flat model sdc}} {
        error "unknown session $session"
    }
    set result_file [open [views_env VIEWS_RESULT] w]
    ${session}_session $corner
    result done
    close $result_file
} message]} {
    puts "VIEWS FAIL: $message"
    exit 1
}
