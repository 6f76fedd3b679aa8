# laypnr's own checks of the metal-only ECO's final layout, sourced by flow/eco_finish.tcl

# check_wiring counts opens, dead ends, rings and joints by metal alone, on every net.
set wiring_faults [check_wiring -verbose]
if {$wiring_faults > 0} {
    flow_fail "$wiring_faults wiring faults in the final layout"
}

# The design rule check counts no metal inside a non-default rule's spacing, and only warns of it
# (DRT-9801). The clock nets' double spacing is held to here, since the scratch route sees those
# nets as special wiring without their rule.
with_output_to_variable drc_text {
    drt::check_drc -output_file $reports/eco_drc_rules.rpt
}
set rule_places 0
foreach line [split $drc_text \n] {
    if {[string match *DRT-9801* $line]} {
        if {![regexp {at (\d+) places?} $line -> rule_places]} {
            flow_fail "unread line '$line'"
        }
    }
}
if {![regexp {DRT-9903\] check_drc: (\d+) violations} $drc_text]} {
    flow_fail "the design rule check printed no count"
}
puts "eco finish: $rule_places places inside a non-default rule's spacing"
if {$rule_places > 0} {
    flow_fail "$rule_places places inside a non-default rule's spacing"
}
