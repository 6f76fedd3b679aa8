# Clock tree stage: register trees, the macro clock branch, repair after the tree

source $::env(FLOW_DIR)/setup.tcl

set results [flow_env RESULT_DIR]
set reports [flow_env REPORT_DIR]
file mkdir $results $reports

set db [ord::get_db]
set block [ord::get_db_block]

# fast corner beside the slow one
# setup.tcl links the slow views. The fast views are read on top and each corner gets a scene of
# its own, so that hold is repaired where it is tightest. The typical views are read here too,
# ahead of the fast ones, since no view can be read once the scenes stand. Their scene joins at
# the end.
foreach lib [concat $tech(lib,TT) $tech(lib,FF)] {
    read_liberty $lib
}
define_scene ss -liberty $tech(lib,SS)
define_scene ff -liberty $tech(lib,FF)
source $tech(layer_rc)

read_constraints $tech(margin,cts)

# Clock nets are routed on M5, whose resistance is well below the platform's estimate for clocks.
set_wire_rc -clock -layer M5

# macro clock gates off the tree
# Each register-file clock pin has a gate of its own, and the gates' clock pins are the ends of
# the macro branch. The gates are found as the drivers of the macro clock pins. Their clock pins
# come off the clock net here, so that the tree builder leaves them out of the register tree, and
# get a branch of their own once the register tree stands.
set macro_clock_pins {rclk wclk}
set macro_iterms {}
set gate_iterms {}
set macro_clock_net ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            flow_fail "macro [$inst getName] has no clock on $pin"
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tech(clock_gates)} {
            flow_fail "[$inst getName]/$pin is not driven by a clock gate"
        }
        if {[llength [[$iterm getNet] getITerms]] != 2} {
            flow_fail "the gate of [$inst getName]/$pin drives other pins too"
        }
        set gate_clock [[$driver getInst] findITerm CLK]
        if {$gate_clock eq "NULL" || [$gate_clock getNet] eq "NULL"} {
            flow_fail "the gate of [$inst getName]/$pin has no clock"
        }
        set net [[$gate_clock getNet] getName]
        if {$macro_clock_net eq ""} {
            set macro_clock_net $net
        } elseif {$net ne $macro_clock_net} {
            flow_fail "macro clock gates sit on $macro_clock_net and $net"
        }
        lappend macro_iterms $iterm
        lappend gate_iterms $gate_clock
    }
}
if {[llength $macro_iterms] != 2 * $macro_count} {
    flow_fail "found [llength $macro_iterms] macro clock pins, expected [expr {2 * $macro_count}]"
}
foreach iterm $gate_iterms {
    $iterm disconnect
}

# register trees
# The skew bound keeps the port registers within 30 ps of the mean arrival. Without it the tree
# builder spends skew on slack.
clock_tree_synthesis -root_buf $tech(clock_root_buffer) -buf_list $tech(clock_buffers) -max_skew 30 \
    -sink_clustering_size $clock_leaf_sinks -distance_between_buffers $clock_buffer_distance
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement


# Mean of the early and late arrival of a clock's rising edge at a pin, in ps
proc clock_arrival {pin scene {clock clk}} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        flow_fail "no rising $clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc macro_arrivals {scene} {
    lmap iterm $::macro_iterms {
        clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $scene
    }
}

proc macro_lead {scene} {
    expr {[mean_clock_arrival clk $scene] - [mean [macro_arrivals $scene]]}
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# gated trunks split
# The tree builder drives the leaves of each gated tree from one buffer behind the gate. Behind
# the B2 gate that trunk reached 22 leaf buffers over 59 x 60 um, which the router lays on M6 and
# M7 in long runs. On the trial route its wire took 27 ps and its slow edge slowed every leaf
# buffer, so the B2 registers were the latest of the block (25.0 ps from the mean at SS, on the
# stop). A trunk whose leaves spread wider than the span below is split in two by location, each
# half driven by a buffer of half the drive at its own centre, so no level is added. The gate
# then drives the wire out to both, and takes the strongest clock gate of the kit's list. With
# the split alone the B2 registers came 37 ps late at SS, behind the smaller gate.
set trunk_report [open $reports/gated_trunks.txt w]
puts $trunk_report "gate,trunk_buffer,leaves,width_um,height_um,split"
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ni $tech(clock_gates)} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL" || [llength [$gated getITerms]] != 2} continue
    set trunk_buffer ""
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $tech(clock_buffers)} {
            set trunk_buffer [$iterm getInst]
        }
    }
    if {$trunk_buffer eq ""} continue
    set trunk [[$trunk_buffer findITerm Y] getNet]
    set leaves {}
    foreach iterm [$trunk getITerms] {
        if {[$iterm isInputSignal]} {
            lappend leaves [list {*}[center [[$iterm getInst] getBBox]] $iterm]
        }
    }
    set xs [lmap leaf $leaves {lindex $leaf 0}]
    set ys [lmap leaf $leaves {lindex $leaf 1}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double([$block getDefUnits])}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDefUnits])}]
    set split [expr {$width + $height > $gated_trunk_span && [llength $leaves] >= 4}]
    puts $trunk_report [format "%s,%s,%d,%.1f,%.1f,%d" [$gate getName] [$trunk_buffer getName] [llength $leaves] $width $height $split]
    if {!$split} continue

    regexp {x([0-9]+)} [[$trunk_buffer getMaster] getName] -> drive
    set half_master ""
    foreach name $tech(clock_buffers) {
        if {[regexp {x([0-9]+)} $name -> size] && 2 * $size <= $drive} {
            set half_master [$db findMaster $name]
        }
    }
    if {$half_master eq ""} {
        flow_fail "no clock buffer of half the drive of [[$trunk_buffer getMaster] getName]"
    }
    $trunk_buffer swapMaster $half_master
    $gate swapMaster [$db findMaster [lindex $tech(clock_gates) end]]

    set leaves [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $leaves]
    set half [expr {[llength $leaves] / 2}]
    set copy [odb::dbInst_create $block $half_master [$trunk_buffer getName]_split]
    set copy_net [odb::dbNet_create $block [$trunk getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $gated
    [$copy findITerm Y] connect $copy_net
    foreach leaf [lrange $leaves $half end] {
        set iterm [lindex $leaf 2]
        $iterm disconnect
        $iterm connect $copy_net
    }
    foreach {inst group} [list $trunk_buffer [lrange $leaves 0 [expr {$half - 1}]] $copy [lrange $leaves $half end]] {
        place_at $inst [list [expr {round([mean [lmap leaf $group {lindex $leaf 0}]])}] \
            [expr {round([mean [lmap leaf $group {lindex $leaf 1}]])}]]
    }
}
close $trunk_report
puts [exec cat $reports/gated_trunks.txt]
estimate_parasitics -placement

# macro branch
# A driver in each pin channel takes the clock pins of the four gates of its macro pair, a driver
# for each macro row feeds the channel drivers, and a branch root at the clock pin feeds the rows.
set clock_port [$block findBTerm clk]
set clock_port_net [$clock_port getNet]
set port_point [center [$clock_port getBBox]]
set port_loads [$clock_port_net getITerms]
if {[llength $port_loads] != 1} {
    flow_fail "the clock port drives [llength $port_loads] pins after the tree, expected its root alone"
}
set register_root [[lindex $port_loads 0] getInst]

set branch_net [odb::dbNet_create $block macro_clock_branch]
$branch_net setSigType CLOCK
set branch_root [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] macro_clock_root]
[$branch_root findITerm A] connect $clock_port_net
[$branch_root findITerm Y] connect $branch_net
place_at $branch_root $port_point

set core [$block getCoreArea]
set core_middle [lindex [center $core] 1]
foreach side {north south} {
    set points {}
    foreach iterm $gate_iterms {
        set y [lindex [center [[$iterm getInst] getBBox]] 1]
        if {($side eq "north") == ($y > $core_middle)} {
            lappend points [list {*}[center [$iterm getBBox]] $iterm]
        }
    }

    # The gates of one pair stand in one channel, those of neighbouring pairs about 17 um apart.
    set channels {}
    set group {}
    foreach point [lsort -integer -index 0 $points] {
        if {[llength $group] && [lindex $point 0] - [lindex $group end 0] > round(1.5 * $pin_channel * [$block getDefUnits])} {
            lappend channels $group
            set group {}
        }
        lappend group $point
    }
    lappend channels $group

    set row_net [odb::dbNet_create $block macro_clock_$side]
    $row_net setSigType CLOCK
    set driver_points {}
    foreach group $channels {
        set index [llength $driver_points]
        set net [odb::dbNet_create $block macro_clock_${side}_$index]
        $net setSigType CLOCK
        foreach point $group {
            [lindex $point 2] connect $net
        }
        set point [list [expr {round([mean [lmap point $group {lindex $point 0}]])}] \
            [expr {round([mean [lmap point $group {lindex $point 1}]])}]]
        set driver [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] macro_clock_driver_${side}_$index]
        [$driver findITerm A] connect $row_net
        [$driver findITerm Y] connect $net
        place_at $driver $point
        lappend driver_points $point
    }
    set driver [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] macro_clock_driver_$side]
    [$driver findITerm A] connect $branch_net
    [$driver findITerm Y] connect $row_net
    place_at $driver [list [expr {round([mean [lmap point $driver_points {lindex $point 0}]])}] \
        [expr {round([mean [lmap point $driver_points {lindex $point 1}]])}]]
}

# The lead is made on the register side. The macro branch is as fast as its loads allow, which
# is still about as late as the register tree at FF, so a chain of small buffers goes in between
# the clock port and the register tree's root. Port budgets count from the registers' mean
# arrival, so the later tree moves no port budget.
set chain {}
proc chain_input {} {
    if {[llength $::chain]} {
        return [[lindex $::chain 0] findITerm A]
    }
    return [$::register_root findITerm A]
}

proc add_chain_stage {} {
    global block db chain clock_port_net port_point
    set index [llength $chain]
    set inst [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clock_delay_$index]
    set net [odb::dbNet_create $block clock_delay_${index}_out]
    $net setSigType CLOCK
    [chain_input] connect $net
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $clock_port_net
    place_at $inst $port_point
    set chain [linsert $chain 0 $inst]
}

proc remove_chain_stage {} {
    global chain clock_port_net
    set inst [lindex $chain 0]
    set net [[$inst findITerm Y] getNet]
    set chain [lrange $chain 1 end]
    [chain_input] connect $clock_port_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Stages are added until the lead at FF is above the specification's 50 ps with 5 ps to spare
# for legalization. The lead at SS then comes out near 85 ps.
set lead_floor 55.0
set chain_limit 16
estimate_parasitics -placement
while {[macro_lead ff] < $lead_floor} {
    if {[llength $chain] == $chain_limit} {
        flow_fail [format "macro lead at FF is %.1f ps after %d delay stages" [macro_lead ff] $chain_limit]
    }
    add_chain_stage
    estimate_parasitics -placement
}

# ring_clk delay
# In shift both clocks come from the tester in phase, and the ring_clk tree is about half as
# deep as the clk tree. Data from the ring FIFO into the clk registers then missed hold in
# shift mode (-75 ps at SS). Buffers between the ring_clk port and its tree root bring its
# arrival up to within 5 ps of clk's at FF, since a 14 ps gap still left 3 ps of hold missing.
# Port budgets count from each clock's own mean arrival, so they do not move.
set ring_port_net [[$block findBTerm ring_clk] getNet]
set ring_loads [$ring_port_net getITerms]
if {[llength $ring_loads] != 1} {
    flow_fail "the ring_clk port drives [llength $ring_loads] pins after the tree, expected its root alone"
}
set ring_input [lindex $ring_loads 0]
set ring_point [center [[$block findBTerm ring_clk] getBBox]]
set ring_stages 0
proc ring_gap {} {
    expr {[mean_clock_arrival clk ff] - [mean_clock_arrival ring_clk ff]}
}
while {[ring_gap] > 5.0} {
    if {$ring_stages == $chain_limit} {
        flow_fail [format "ring_clk arrives %.1f ps before clk at FF after %d delay stages" [ring_gap] $ring_stages]
    }
    set inst [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] ring_delay_$ring_stages]
    set net [odb::dbNet_create $block ring_delay_${ring_stages}_out]
    $net setSigType CLOCK
    $ring_input connect $net
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $ring_port_net
    place_at $inst $ring_point
    set ring_input [$inst findITerm A]
    incr ring_stages
    estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement
set lead_ss [macro_lead ss]
set lead_ff [macro_lead ff]
if {$lead_ff < 50.0} {
    flow_fail [format "macro lead at FF is %.1f ps, under 50 ps" $lead_ff]
}

# Port budgets count from the mean arrival at the registers, which the tree has just set.
read_constraints $tech(margin,cts)
set_propagated_clock [all_clocks]
check_constraints $reports/cts_check_setup.rpt

# scan chains in tree order
# The chains are stitched again from the tree, with the arrivals of a global route priced from
# the extraction rules. The placement estimate reads the registers behind the gated trunks up to
# 24 ps early, so it would order their leaves wrongly.
source [flow_file ESTIMATE_HOOK]
global_route -congestion_iterations 100 -critical_nets_percentage 0 -allow_congestion
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/scan_restitch.tcl
detailed_placement
check_placement
source $tech(layer_rc)

# repair
# Setup is repaired on the placement estimate. Hold is repaired once, on the trial route below,
# because the placement estimate disagrees with extraction at the gated trunks.
estimate_parasitics -placement
repair_design
set cells_before [instance_names]
repair_timing -setup -setup_margin 0
set setup_hold_cells [name_hold_cells [new_hold_cells $cells_before] clock_setup]
detailed_placement
check_placement

# trial global route
# The placement estimate prices each clock net as a Steiner tree. The router carries the trunks
# of the gated trees, which span a unit's registers, on M6 and M7 in long runs, and their
# extracted wire delay came out up to 34 ps above the placement estimate, so that a tree which
# passed there put its gated leaves 20 to 40 ps late after routing (runs r22 and r23). A global
# route of the whole design, priced from the extraction rules, reads the arrivals within a few
# ps of extraction. The port skew is judged on it, and hold is repaired on it with 6 ps in hand,
# because hold inside a block reads a few ps worse in flat timing at the top. The delay cells are
# barred from logic and freed for this step alone.
source [flow_file ESTIMATE_HOOK]
global_route -congestion_iterations 100 -critical_nets_percentage 0 -allow_congestion
estimate_parasitics -global_routing
check_port_skew cts $reports/clock_arrivals_cts.csv $reports/port_skew_cts.txt 25
set scan_links [report_scan_links $reports/scan_links.csv 6]

set cells_before [instance_names]
unset_dont_use $tech(hold_buffers)
repair_timing -hold -hold_margin 6
set_dont_use $tech(dont_use)
set trial_hold_cells [name_hold_cells [new_hold_cells $cells_before] clock_trial]
detailed_placement
check_placement

# hold buffers on macro inputs
set macro_hold_buffers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {[dict exists $cells_before [$cell getName]]} break
            dict set macro_hold_buffers [$cell getName] 1
            set input [$cell findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set net [$input getNet]
        }
    }
}

# The layer values are put back for the tables and the report, which read placement estimates.
source $tech(layer_rc)
estimate_parasitics -placement
write_clock_arrivals cts_placement $reports/clock_arrivals_cts_placement.csv

# typical corner
# The specification bounds the slew at the macro clock pins at TT. The typical scene joins once
# the tree and its repairs stand, so that they see the slow and fast corners alone.
define_scene tt -liberty $tech(lib,TT)
estimate_parasitics -placement

# summary
set summary [open $reports/cts.txt w]
foreach scene {ss ff} {
    foreach clock {clk ring_clk} {
        set insertion [mean_clock_arrival $clock $scene]
        puts $summary [format "insertion_%s_%s_ps %.1f" $clock $scene $insertion]
    }
    set arrivals [macro_arrivals $scene]
    puts $summary [format "macro_arrival_%s_ps %.1f .. %.1f" $scene \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    puts $summary [format "macro_lead_%s_ps %.1f" $scene [macro_lead $scene]]
    puts $summary [format "ring_clk_gap_%s_ps %.1f" $scene \
        [expr {[mean_clock_arrival clk $scene] - [mean_clock_arrival ring_clk $scene]}]]
}
set slews {}
set pin_report [open $reports/cts_macro_pins.txt w]
foreach iterm $macro_iterms {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    with_output_to_variable text {report_slews -scenes tt -digits 1 [get_pins $name]}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        flow_fail "no slew at $name: $text"
    }
    set slew [expr {max($rise, $fall)}]
    lappend slews $slew
    puts $pin_report [format "%s slew_tt_ps %.1f arrival_ss_ps %.1f arrival_ff_ps %.1f" $name $slew \
        [clock_arrival [get_pins $name] ss] [clock_arrival [get_pins $name] ff]]
}
close $pin_report
puts $summary [format "macro_pin_slew_tt_ps %.1f .. %.1f (%d pins)" \
    [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] [llength $slews]]
puts $summary "register_tree_delay_stages [llength $chain]"
puts $summary "ring_clk_delay_stages $ring_stages"
puts $summary "macro_hold_buffers [dict size $macro_hold_buffers]"
puts $summary "hold_cells_setup_repair $setup_hold_cells"
puts $summary "hold_cells_on_trial_route $trial_hold_cells"
puts $summary $scan_links
puts $summary [exec cat $reports/port_skew_cts.txt]
foreach scene {ss ff} {
    with_output_to_variable setup {report_checks -path_delay max -scenes $scene -format end -group_path_count 1}
    with_output_to_variable hold {report_checks -path_delay min -scenes $scene -format end -group_path_count 1}
    puts $summary "== $scene setup\n$setup\n== $scene hold\n$hold"
}
with_output_to_variable text {
    report_clock_skew
    report_clock_latency
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}
puts $summary $text
close $summary
puts [exec cat $reports/cts.txt]
write_timing_table cts $reports/timing_cts.csv {estimate_parasitics -placement}

write_db $results/cts.odb
write_def $results/cts.def
