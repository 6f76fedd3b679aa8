# Metal-only ECO: the final layout, read from its DEF, as a database

source $::env(FLOW_DIR)/settings.tcl
source $::env(TECH_TCL)

foreach name {FINAL_DEF FINAL_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FLOW FAIL: $name is not set"
        exit 1
    }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

foreach lef $tech(lef) {
    read_lef $lef
}
read_def $::env(FINAL_DEF)
write_db $::env(FINAL_DB)
