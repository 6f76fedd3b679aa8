# Violations of a routed layout in one mode and one corner (VIEW_CORNER, ECO_MODE, ECO_PHASE)

source $::env(FLOW_DIR)/setup.tcl

set results [flow_env RESULT_DIR]
set reports [flow_env REPORT_DIR]
file mkdir $results $reports
set corner [flow_env VIEW_CORNER]
set mode [flow_env ECO_MODE]
set phase [flow_env ECO_PHASE]

# This corner alone, as the setup read it. With several corners loaded in one session the port
# budgets take their reference register from all of them, and on the reference route of run r12
# the fast corner then read 5.8 ps more setup slack than alone.
define_scene $corner -liberty $tech(lib,$corner)

# constraints of the sign-off, without a stage margin
set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]
check_constraints $reports/${phase}_${mode}_${corner}_check_setup.rpt
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set parasitics {extract_parasitics -for_timing -ext_model_file $tech(platform)/rcx_patterns.rules}
eval $parasitics

set table [open $reports/${phase}_${mode}_$corner.csv w]
puts $table "mode,corner,check,kind,object,value"

# setup and hold
set limit 1000000
foreach check {setup hold} side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count $limit -endpoint_path_count 1 -slack_max 0]
    if {[llength $ends] >= $limit} {
        flow_fail "$check: $limit paths found, more violations may exist"
    }
    set slacks [dict create]
    foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            flow_fail "$check: no slack at $pin"
        }
        if {$slack < 0 && (![dict exists $slacks $pin] || $slack < [dict get $slacks $pin])} {
            dict set slacks $pin $slack
        }
    }
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {($worst < 0) != ([dict size $slacks] > 0)} {
        flow_fail [format "%s: worst slack %.3f ps, %d endpoints found below 0" $check $worst [dict size $slacks]]
    }
    puts $table [format "%s,%s,%s,wns,,%.3f" $mode $corner $check $worst]
    puts $table [format "%s,%s,%s,tns,,%.3f" $mode $corner $check $total]
    puts $table [format "%s,%s,%s,violations,,%d" $mode $corner $check [dict size $slacks]]
    dict for {pin slack} $slacks {
        puts $table [format "%s,%s,%s,endpoint,%s,%.3f" $mode $corner $check [csv_field $pin] $slack]
    }
    puts [format "%s %s %s %s: worst %.1f ps, total %.1f ps, %d endpoints" $phase $mode $corner $check \
        $worst $total [dict size $slacks]]
}

# slew, capacitance and fanout limits
# Each failing pin of the report is counted against the timer's own count, so that a line that
# is not read stops the stage.
foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable text {
        report_check_types -$check -violators -digits 3
    }
    set pins [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)\s*$} $line -> pin slack]} {
            dict set pins $pin $slack
        } elseif {[string match *VIOLATED* $line]} {
            flow_fail "$check: unread line '$line'"
        }
    }
    set count [sta::${check}_violation_count]
    if {$count != [dict size $pins]} {
        flow_fail "$check: the timer counts $count violations, the report lists [dict size $pins]"
    }
    puts $table [format "%s,%s,%s,violations,,%d" $mode $corner $check $count]
    dict for {pin slack} $pins {
        puts $table [format "%s,%s,%s,pin,%s,%s" $mode $corner $check [csv_field $pin] $slack]
    }
    puts "$phase $mode $corner $check: $count pins"
}
close $table

# The repaired layout's setup table at the slow corner goes beside those of the other stages.
# It is judged as the detailed route is, with no margin of its own.
if {$phase eq "after" && $mode eq "func" && $corner eq "SS"} {
    set tech(margin,eco) $tech(margin,route)
    write_timing_table eco $reports/timing_eco.csv $parasitics
}
