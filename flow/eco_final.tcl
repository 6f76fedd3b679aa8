# Metal-only ECO: the final layout, read from its DEF, as a database

source $::env(FLOW_DIR)/settings.tcl
source $::env(TECH_TCL)

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

foreach name {FINAL_DEF FINAL_DB REPORT_DIR ECO_EDIT_LOG BASE_DONT_TOUCH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flow_fail "$name is not set"
    }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

foreach lef $tech(lef) {
    read_lef $lef
}
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]

# spare cells that the edit took
# The edit prints every pin that it moves, so a spare cell named in those lines is spent.
if {![file isfile $::env(ECO_EDIT_LOG)]} {
    flow_fail "edit log $::env(ECO_EDIT_LOG) does not exist"
}
set file [open $::env(ECO_EDIT_LOG)]
set edit_log [read $file]
close $file
if {![regexp -line {^eco: changed net } $edit_log]} {
    flow_fail "edit log $::env(ECO_EDIT_LOG) lists no changed net"
}
set edit_spent {}
foreach {line name} [regexp -all -inline -line {^eco: (spare_\d+_[^/\s]+)/\S+ from .+ to .+$} $edit_log] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "$name, which the edit took, is not in the layout"
    }
    if {![[$inst getMaster] isSequential]} {
        lappend edit_spent $name
    }
}
set edit_spent [lsort -unique $edit_spent]

# cells of a group
set kinds {}
set gates_per_group 0
foreach {kind master_name count} $spare_group {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        flow_fail "spare cell $master_name is not in the libraries"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend kinds [expr {$count > 1 ? "${kind}_$index" : $kind}]
        if {![$master isSequential]} {
            incr gates_per_group
        }
    }
}

# dont_touch marks of the spare gates
# A DEF carries no dont_touch, so the placement stage's marks are set again here, on each group's
# tie net and on every gate still free (inputs on the tie net, output driving nothing). The tie
# cell counts as a gate, and the flops stay unmarked, as placed.
set groups 0
set marked 0
set spent {}
foreach tie_cell [$block getInsts] {
    if {![regexp {^spare_(\d+)_tie$} [$tie_cell getName] -> group]} continue
    incr groups
    set tie_outputs [lmap iterm [$tie_cell getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }]
    set tie_net [expr {[llength $tie_outputs] == 1 ? [[lindex $tie_outputs 0] getNet] : "NULL"}]
    if {$tie_net eq "NULL"} {
        flow_fail "[$tie_cell getName] drives no net"
    }
    set drivers [lmap iterm [$tie_net getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }]
    if {[llength $drivers] != 1 || [llength [$tie_net getBTerms]] > 0} {
        flow_fail "tie net [$tie_net getName] of group $group has another driver"
    }
    $tie_net setDoNotTouch 1

    foreach kind $kinds {
        set inst [$block findInst spare_${group}_$kind]
        if {$inst eq "NULL"} {
            flow_fail "spare group $group has no $kind"
        }
        if {[[$inst getMaster] isSequential]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne $tie_net} {
                set free 0
            }
            if {[$iterm isOutputSignal] && $inst ne $tie_cell && $net ne "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set free 0
            }
        }
        if {$free} {
            $inst setDoNotTouch 1
            incr marked
        } else {
            lappend spent [$inst getName]
        }
    }
}
if {$groups == 0} {
    flow_fail "the layout holds no spare group"
}
set spent [lsort $spent]
set expected [expr {$groups * $gates_per_group - [llength $edit_spent]}]

# the base's other dont_touch marks (port buffers, the macro gates' test-enable buffers), as
# the edit step listed them from the base's database
if {![file isfile $::env(BASE_DONT_TOUCH)]} {
    flow_fail "list of the base's dont_touch marks $::env(BASE_DONT_TOUCH) does not exist"
}
set file [open $::env(BASE_DONT_TOUCH)]
set other_cells 0
set other_nets 0
foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    if {![regexp {^(inst|net) (\S+)$} $line -> kind name]} {
        flow_fail "$::env(BASE_DONT_TOUCH): line '$line' is not understood"
    }
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        flow_fail "$kind $name, marked dont_touch in the base, is not in the ECO layout"
    }
    $object setDoNotTouch 1
    if {$kind eq "inst"} {
        incr other_cells
    } else {
        incr other_nets
    }
}
close $file

file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/eco_spares.txt w]
puts $report "spare_groups $groups"
puts $report "spare_gates [expr {$groups * $gates_per_group}]"
puts $report "spent_by_edit [llength $edit_spent] $edit_spent"
puts $report "spent_by_connection [llength $spent] $spent"
puts $report "dont_touch_tie_nets $groups"
puts $report "dont_touch_gates $marked"
puts $report "dont_touch_gates_expected $expected"
puts $report "dont_touch_other_cells $other_cells"
puts $report "dont_touch_other_nets $other_nets"
close $report
puts "eco final: $marked of [expr {$groups * $gates_per_group}] spare gates and $groups tie nets dont_touch, spent: $spent"
puts "eco final: $other_cells other cells and $other_nets other nets dont_touch again, as in the base"

if {$marked != $expected} {
    flow_fail "$marked spare gates marked dont_touch, expected $expected"
}
if {$spent ne $edit_spent} {
    flow_fail "spare gates in use: [join $spent], where the edit took [join $edit_spent]"
}

write_db $::env(FINAL_DB)
