# Final parasitics of a layout, extracted by OpenROAD from its final DEF
#
# The layout tool's extraction, on the same rules, layout and vias, gives 9.4% more capacitance
# than the sign-off's (79.25 against 72.42 pF over all nets of release 1.3's ECO layout, run r25),
# most of it on short nets of the lower layers; OpenROAD's extractor gives the sign-off's totals.
# The SPEF that leaves the flow, and the views built on it, are therefore extracted here. The
# stages' own extractions, which their repairs use, stay the layout tool's.
#
# Environment: FLOW_DIR, TECH_TCL, THREADS, FINAL_DEF (input) and SPEF (output).

source $::env(FLOW_DIR)/settings.tcl
source $::env(TECH_TCL)

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

foreach name {FINAL_DEF SPEF THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flow_fail "$name is not set"
    }
}
if {![file isfile $::env(FINAL_DEF)]} {
    flow_fail "FINAL_DEF names $::env(FINAL_DEF), which does not exist"
}
set_thread_count $::env(THREADS)

foreach lef $tech(lef) {
    read_lef $lef
}
# The kit's set-up states the vias' resistance in the libraries' unit, which the libraries set.
foreach lib $tech(lib,SS) {
    read_liberty $lib
}
read_def $::env(FINAL_DEF)

source $::env(FLOW_DIR)/via_resistance.tcl
set vias [set_via_resistance]
puts "extract: the vias' resistance on $vias cut layers"

file delete -force $::env(SPEF)
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $::env(SPEF)
if {![file isfile $::env(SPEF)]} {
    flow_fail "extraction wrote no $::env(SPEF)"
}

# Every signal net with wires has its parasitics in the file.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        incr routed
    }
}
set file [open $::env(SPEF)]
set extracted [regexp -all -line {^\*D_NET } [read $file]]
close $file
if {$routed == 0 || $extracted < $routed} {
    flow_fail "extraction wrote $extracted nets for $routed routed signal nets"
}
puts "extract: [file tail $::env(SPEF)] with $extracted nets ($routed routed signal nets)"
