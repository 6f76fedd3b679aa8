# Metal-only ECO: routing of the changed nets in a scratch layout where every other net is held
# as special wiring

source $::env(FLOW_DIR)/settings.tcl
source $::env(TECH_TCL)

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

foreach name {RESULT_DIR REPORT_DIR SCRATCH_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flow_fail "$name is not set"
    }
}
set results $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
file mkdir $results $reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# libraries and scratch layout
foreach lef $tech(lef) {
    read_lef $lef
}
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend routed [$net getName]
    }
}
puts "eco route: [llength $routed] nets to route: [join $routed {, }]"

# The scratch layout as read, against which the splice finds any held wire that the route moved.
write_def $results/held.def

# The router's own options, where it has some, come from a hook of its own.
set route_options {}
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
    source $::env(ROUTE_HOOK)
}

# global route
# Only the changed nets are routed, so no layer is held back. They are routed without timing,
# since the scratch layout has no constraints.
set congestion_report $reports/eco_congestion.rpt
file delete -force $congestion_report
global_route -guide_file $results/eco_route.guide -congestion_report_file $congestion_report \
    -critical_nets_percentage 0 -allow_congestion -verbose
set overflow 0
if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    set overflow [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "eco route: $overflow gcells over capacity after global route"

# antennas on the global routes
set antenna_count [check_antennas -report_file $reports/eco_antenna_grt.rpt]
if {$antenna_count > 0} {
    flow_fail "$antenna_count antenna violations on the global routes (see $reports/eco_antenna_grt.rpt)"
}

# Violations of a report, each as its type and sorted sources.
proc drc_markers {report} {
    set markers {}
    if {![file exists $report]} {
        return $markers
    }
    set file [open $report]
    set text [read $file]
    close $file
    set type ""
    foreach line [split $text \n] {
        if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
            lappend markers [list $type {}]
        } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            if {$type eq ""} {
                flow_fail "$report: sources without a violation type"
            }
            lset markers end 1 [lsort $sources]
        }
    }
    return $markers
}

# Violations that touch a changed net, and the others.
proc split_markers {markers} {
    set touching {}
    set others {}
    foreach marker $markers {
        set found 0
        foreach source [lindex $marker 1] {
            if {[regexp {^net:(.*)$} $source -> name] && $name in $::routed} {
                set found 1
            }
        }
        if {$found} {
            lappend touching $marker
        } else {
            lappend others $marker
        }
    }
    list $touching $others
}

# held wiring before the route
# Held wires of a non-default rule are widened in the scratch layout, so they meet other held
# wiring and break width tables there. Those violations belong to the scratch layout alone and
# must stay exactly as they are through the route.
set held_report $reports/eco_held_drc.rpt
drt::check_drc -output_file $held_report
set held_markers [lsort [drc_markers $held_report]]
puts "eco route: [llength $held_markers] violations among the held wiring before the route"

# detailed route
set drc_report $reports/eco_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1 {*}$route_options
write_def $results/routed.def
set check_report $reports/eco_check_drc.rpt
drt::check_drc -output_file $check_report
lassign [split_markers [drc_markers $drc_report]] route_touching route_others
lassign [split_markers [drc_markers $check_report]] check_touching check_others
puts "eco route: [llength $route_touching] violations of the changed nets left by the route,\
    [llength $check_touching] found by the check after it"
if {[llength $route_touching] + [llength $check_touching] > 0} {
    flow_fail "violations of the changed nets (see $drc_report and $check_report)"
}
if {[lsort $check_others] ne $held_markers} {
    flow_fail "the violations among the held wiring changed in the route (see $held_report and $check_report)"
}
set antenna_count [check_antennas -report_file $reports/eco_antenna_route.rpt]
if {$antenna_count > 0} {
    flow_fail "$antenna_count antenna violations after detailed route"
}
