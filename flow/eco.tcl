# ECO stage: sizing, buffering and hold buffers on the routed design, then incremental routing

source $::env(FLOW_DIR)/setup.tcl

set results [flow_env RESULT_DIR]
set reports [flow_env REPORT_DIR]
file mkdir $results $reports

set block [ord::get_db_block]

# violations found by the timing sessions, one for each mode and corner
set violations [dict create]
set tables [flow_env ECO_TABLES]
foreach path $tables {
    if {![file isfile $path]} {
        flow_fail "no timing table $path"
    }
    set file [open $path]
    set header [gets $file]
    if {$header ne "mode,corner,check,kind,object,value"} {
        close $file
        flow_fail "$path: unexpected header '$header'"
    }
    set counted 0
    while {[gets $file line] >= 0} {
        if {![regexp {^([^,]+),([^,]+),([^,]+),([^,]+),(.*),([-0-9.]+)$} $line -> mode corner check kind object value]} {
            close $file
            flow_fail "$path: unread line '$line'"
        }
        if {$kind eq "violations"} {
            dict set violations "$mode $corner $check" $value
            incr counted
        }
    }
    close $file
    if {$counted != 5} {
        flow_fail "$path holds $counted of the 5 counts"
    }
}
set violation_count [tcl::mathop::+ {*}[dict values $violations]]
dict for {key count} $violations {
    if {$count > 0} {
        puts "eco: $count violations, $key"
    }
}

set changes_file $reports/eco_changes.csv
set changes [open $changes_file w]
puts $changes "instance,change,master_before,master_after"

# Nothing to fix: the routed database goes through unchanged, with no repair and no routing.
if {$violation_count == 0} {
    close $changes
    puts "eco: nothing to fix in [llength $tables] timing sessions, the routed database is written through unchanged"
    file copy -force [flow_file STAGE_INPUT] $results/eco.odb
    write_def $results/eco.def
    exit
}

# a scene for each mode and corner
# The repair sees every scene at once. The port budgets then take their reference register from
# all corners, which moves port paths by a few ps, and the timing sessions after the stage judge.
set corners [flow_env ECO_CORNERS]
foreach corner $corners {
    if {$corner ne $lib_corner} {
        foreach lib $tech(lib,$corner) {
            read_liberty $lib
        }
    }
}
set ::clock_tree_built 1
foreach pair [flow_env ECO_MODES] {
    lassign [split $pair :] mode sdc
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $tech(lib,$corner)
    }
    set ::env(SDC) $sdc
    read_constraints 0
    set_propagated_clock [all_clocks]
    check_constraints $reports/eco_check_setup_$mode.rpt
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
extract_parasitics -for_timing -ext_model_file $tech(platform)/rcx_patterns.rules

proc report_eco {name} {
    foreach side {max min} {
        foreach scene [get_scenes] {
            lappend text [format "%s %s %.1f" [get_full_name $scene] $side [worst_slack -$side -scene [get_full_name $scene]]]
        }
    }
    puts "eco $name: [join $text {, }]"
}
report_eco before

# cells and connections before the repair
proc signal_nets {} {
    lmap net [[ord::get_db_block] getNets] {
        expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net}
    }
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [signal_nets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# repair
# The router's own repair options, where it has some, come from a hook of its own.
set setup_options {}
set hold_options {}
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
    source [flow_file ECO_HOOK]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 {*}$setup_options
unset_dont_use $tech(hold_buffers)
repair_timing -hold -hold_margin 0 {*}$hold_options
set_dont_use $tech(dont_use)

# Hold repair can leave a few endpoints behind. Each gets the lightest hold cell in front of its
# pin, once a round, where its setup slack can pay for the cell at the slow corner.
set hold_cell [lindex $tech(hold_buffers) 0]
set setup_reserve 60
for {set round 1} {$round <= 3} {incr round} {
    set pins [dict create]
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $end slack] < 0} {
            dict set pins [get_full_name [get_property $end endpoint]] 1
        }
    }
    if {[dict size $pins] == 0} break
    foreach name [dict keys $pins] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            puts "eco: hold at port $name is left to the report"
            continue
        }
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack < $setup_reserve} {
            puts [format "eco: hold at %s is left to the report, with %.1f ps of setup slack" $name $setup_slack]
            continue
        }
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
        puts "eco: round $round, $hold_cell in front of $name"
    }
}
report_eco repaired

# cells that changed
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
        dict set changed_cells $name [list added "" $master]
        continue
    }
    lassign [dict get $cells_before $name] master_before location orient
    if {$master ne $master_before} {
        dict set changed_cells $name [list resized $master_before $master]
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        dict set changed_cells $name [list moved $master $master]
    }
}
dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        dict set changed_cells $name [list removed [lindex $state 0] ""]
    }
}

# legalization
# Every cell that the repair left as it was is locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $changed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $changed_cells $name]} {
        lassign [dict get $cells_before $name] master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            flow_fail "legalization moved $name, which the repair left as it was"
        }
    }
}

# nets to route again
# A net is routed again when its pins changed, or when a cell on it was added, resized or moved.
set touched [dict create]
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name change} $changed_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $changed_cells] cells changed, [dict size $touched] nets to route again, $destroyed of them had wires"

# incremental global route
proc check_overflow {report} {
    set overflow 0
    if {[file exists $report]} {
        set file [open $report]
        set overflow [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    if {$overflow > 0} {
        flow_fail "global route left $overflow gcells over capacity (see $report)"
    }
}
set congestion_report $reports/eco_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
check_overflow $congestion_report
set antenna_count [check_antennas -report_file $reports/eco_antenna_grt.rpt]
if {$antenna_count > 0} {
    repair_antennas
}

# detailed route
set drc_report $reports/eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
set drc_count 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
write_db $results/eco.odb
write_def $results/eco.def
if {$drc_count > 0} {
    flow_fail "detailed route left $drc_count violations (see $drc_report)"
}
set antenna_count [check_antennas -report_file $reports/eco_antenna_route.rpt]
if {$antenna_count > 0} {
    flow_fail "$antenna_count antenna violations after detailed route"
}

# changed cells
dict for {name change} $changed_cells {
    lassign $change kind before after
    puts $changes [join [list [csv_field $name] $kind $before $after] ,]
}
close $changes
extract_parasitics -for_timing -ext_model_file $tech(platform)/rcx_patterns.rules
report_eco routed
