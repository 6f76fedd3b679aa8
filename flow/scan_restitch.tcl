# Scan chains stitched again in clock-tree order, once the tree stands
#
# Two flops of one leaf share the whole clock path but the leaf wire, so a link between them meets
# hold with no cell. A link between leaves pays the derates on both unshared paths and the skew
# between them, so the chain moves between leaves under the deepest common parent, and under each
# parent the later branch comes first, so that a move launches from the later leaf. The arrivals
# come from the caller's global route, which agrees with extraction.

set dbu [$block getDefUnits]
set lockup [$db findMaster $lockup_latch]
set link_cells {}

proc is_element {inst} {
    set master [$inst getMaster]
    expr {$master eq $::lockup || [string match SDFH* [$master getName]]}
}

proc element_input {inst} {
    $inst findITerm [expr {[$inst getMaster] eq $::lockup ? "D" : "SI"}]
}

proc element_output {inst} {
    $inst findITerm [expr {[$inst getMaster] eq $::lockup ? "Q" : "QN"}]
}

proc pin_point {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# next chain elements on a net
# Repair may have put buffers or inverters on a link, clock inverters among them, so the search
# goes through them. Each is noted, to be removed once the links are made again and it drives
# nothing.
proc chain_loads {net} {
    set found {}
    set pending [list $net]
    set visited [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port $bterm $net]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_element $inst] && $iterm eq [element_input $inst]} {
                lappend found [list element $inst $net]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                    lappend ::link_cells $inst
                }
            }
        }
    }
    return $found
}

# the load on a net that leads to the chain's scan_out port
# The link is cut where only scan data flows on. Repair may have put a buffer on the last flop's
# output that also drives logic, and cutting at that buffer's input would hand its logic loads to
# the new last flop, so the search goes on behind such a buffer.
proc port_feed {net port} {
    foreach bterm [$net getBTerms] {
        if {$bterm eq $port} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        foreach stage [chain_loads $output] {
            if {[lindex $stage 1] ne $port} continue
            if {[port_only $output $port]} {
                return $iterm
            }
            return [port_feed $output $port]
        }
    }
    flow_fail "no load of [$net getName] leads to [$port getName]"
}

# whether a net feeds the port alone, through buffers and inverters
proc port_only {net port} {
    foreach bterm [$net getBTerms] {
        if {$bterm ne $port} {
            return 0
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            return 0
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ![port_only $output $port]} {
            return 0
        }
    }
    return 1
}

# chains as the placement stage left them
set chains_before [dict create]
set chain_heads [dict create]
set chain_feeds [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $port_out eq "NULL" || [$port getNet] eq "NULL"} {
        flow_fail "scan ports of chain $chain are missing"
    }
    set net [$port getNet]
    set elements {}
    while {1} {
        set next [chain_loads $net]
        if {[llength $next] != 1} {
            flow_fail "scan chain $chain: [llength $next] next stages after [llength $elements] elements"
        }
        lassign [lindex $next 0] kind object found_net
        if {$kind eq "port"} {
            if {$object ne $port_out} {
                flow_fail "scan chain $chain ends at [$object getName]"
            }
            break
        }
        if {![llength $elements]} {
            dict set chain_heads $chain $found_net
        }
        lappend elements $object
        if {[llength $elements] > 2 * $scan_chain_limit} {
            flow_fail "scan chain $chain does not end"
        }
        set net [[element_output $object] getNet]
        if {$net eq "NULL"} {
            flow_fail "scan chain $chain: [$object getName] has no output net"
        }
    }
    dict set chain_feeds $chain [port_feed $net $port_out]
    dict set chains_before $chain $elements
}

# the same elements as the placement stage's record, in its order
set record_file [file join [file dirname [flow_file STAGE_INPUT]] reports scan_order.csv]
if {![file isfile $record_file]} {
    flow_fail "no scan order record at $record_file"
}
set record [open $record_file]
set recorded [dict create]
if {[gets $record] ne "chain,position,instance"} {
    flow_fail "$record_file does not start with its header"
}
while {[gets $record line] >= 0} {
    if {![regexp {^([0-9]+),([0-9]+),(.+)$} $line -> chain position name]} {
        flow_fail "unparsed line in $record_file: $line"
    }
    dict lappend recorded $chain $name
}
close $record
dict for {chain elements} $chains_before {
    set names [lmap inst $elements {$inst getName}]
    if {![dict exists $recorded $chain] || [dict get $recorded $chain] ne $names} {
        flow_fail "scan chain $chain differs from the placement stage's record"
    }
}
if {[dict size $recorded] != $scan_chains} {
    flow_fail "the placement stage's record holds [dict size $recorded] chains"
}

# clock tree of the chain flops
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [$driver getInst]
}

proc clock_parent {node} {
    if {[string match ICG* [[$node getMaster] getName]]} {
        return [clock_driver [$node findITerm CLK]]
    }
    foreach iterm [$node getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [clock_driver $iterm]
        }
    }
    return ""
}

# {arrival at FF} of every register of a clock, keyed by instance name
proc flop_arrivals {clock} {
    set times [dict create]
    dict for {pin time} [dict get [register_arrivals $clock] ff] {
        dict set times [string range $pin 0 [expr {[string last / $pin] - 1}]] $time
    }
    return $times
}

# the timer's names carry no escapes
proc timer_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Leaves of the tree below a node, each a list of flops, depth first, the later branch first.
proc tree_groups {node} {
    global tree_children tree_flops subtree_arrival
    set items {}
    if {[dict exists $tree_flops $node]} {
        set own [dict get $tree_flops $node]
        lappend items [list [mean_of [lmap inst $own {dict get $::arrival_of [timer_name $inst]}]] flops $own]
    }
    if {[dict exists $tree_children $node]} {
        foreach child [dict get $tree_children $node] {
            lappend items [list [dict get $subtree_arrival $child] node $child]
        }
    }
    set groups {}
    foreach item [lsort -real -decreasing -index 0 $items] {
        lassign $item arrival kind object
        if {$kind eq "flops"} {
            lappend groups $object
        } else {
            set groups [concat $groups [tree_groups $object]]
        }
    }
    return $groups
}

proc subtree_times {node} {
    global tree_children tree_flops subtree_arrival
    set times {}
    if {[dict exists $tree_flops $node]} {
        foreach inst [dict get $tree_flops $node] {
            lappend times [dict get $::arrival_of [timer_name $inst]]
        }
    }
    if {[dict exists $tree_children $node]} {
        foreach child [dict get $tree_children $node] {
            set times [concat $times [subtree_times $child]]
        }
    }
    dict set subtree_arrival $node [mean_of $times]
    return $times
}

proc tree_order {flops clock} {
    global tree_children tree_flops subtree_arrival
    set ::arrival_of [flop_arrivals $clock]
    set tree_children [dict create]
    set tree_flops [dict create]
    set subtree_arrival [dict create]
    set roots {}
    set known [dict create]
    foreach inst $flops {
        if {![dict exists $::arrival_of [timer_name $inst]]} {
            flow_fail "no $clock arrival at [$inst getName]"
        }
        set leaf [clock_driver [$inst findITerm CLK]]
        if {$leaf eq ""} {
            flow_fail "[$inst getName] has no clock driver"
        }
        dict lappend tree_flops $leaf $inst
        set node $leaf
        for {set depth 0} {![dict exists $known $node]} {incr depth} {
            if {$depth > 64} {
                flow_fail "clock path of [$inst getName] does not reach a port"
            }
            dict set known $node 1
            set parent [clock_parent $node]
            if {$parent eq ""} {
                lappend roots $node
                break
            }
            dict lappend tree_children $parent $node
            set node $parent
        }
    }
    set ranked {}
    foreach root $roots {
        subtree_times $root
        lappend ranked [list [dict get $subtree_arrival $root] $root]
    }
    set groups {}
    foreach item [lsort -real -decreasing -index 0 $ranked] {
        set groups [concat $groups [tree_groups [lindex $item 1]]]
    }
    return $groups
}

# flops of one group in location order, nearest first from a point
proc walk {flops point} {
    set left $flops
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance ""
        set index 0
        foreach inst $left {
            set gap [distance $point [pin_point $inst]]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
            incr index
        }
        set inst [lindex $left $best]
        lappend order $inst
        set point [pin_point $inst]
        set left [lreplace $left $best $best]
    }
    return $order
}

proc nearest {flops point} {
    set best ""
    foreach inst $flops {
        set gap [distance $point [pin_point $inst]]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    return $best
}

# A segment must not end on a synchronizer's first stage, whose output would then leave through
# the latch or a port. The last flop that is no first stage goes to the end.
proc clear_end {flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp $::sync_first_stage [[lindex $flops $index] getName]]} break
    }
    if {$index < 0} {
        flow_fail "every flop of a chain segment is a synchronizer's first stage"
    }
    set moved [lindex $flops $index]
    return [concat [lreplace $flops $index $index] [list $moved]]
}

# A piece of the tree order, its leaf nearest scan_in moved to the front and its leaf nearest
# scan_out to the end, each walked from the flop nearest the pin.
proc order_piece {flops start_point end_point} {
    set runs {}
    set run {}
    set leaf ""
    foreach inst $flops {
        set driver [clock_driver [$inst findITerm CLK]]
        if {[llength $run] && $driver ne $leaf} {
            lappend runs $run
            set run {}
        }
        set leaf $driver
        lappend run $inst
    }
    lappend runs $run

    set target [nearest $flops $start_point]
    set first [lsearch -exact [lmap run $runs {expr {[lsearch -exact $run $target] >= 0}}] 1]
    set front [lindex $runs $first]
    set runs [lreplace $runs $first $first]
    set back {}
    if {$end_point ne "" && [llength $runs]} {
        set target [nearest [concat {*}$runs] $end_point]
        set last [lsearch -exact [lmap run $runs {expr {[lsearch -exact $run $target] >= 0}}] 1]
        set back [lindex $runs $last]
        set runs [lreplace $runs $last $last]
    }

    set order [walk $front $start_point]
    foreach run $runs {
        set order [concat $order [walk $run [pin_point [lindex $order end]]]]
    }
    if {[llength $back]} {
        set order [concat $order [lreverse [walk $back $end_point]]]
    }
    return $order
}

# new order
set core_flops {}
set ring_flops {}
set lengths [dict create]
dict for {chain elements} $chains_before {
    set core_count 0
    foreach inst $elements {
        if {[$inst getMaster] eq $lockup} continue
        set port [clock_port [$inst findITerm CLK]]
        if {$port eq "clk"} {
            lappend core_flops $inst
            incr core_count
        } elseif {$port eq $scan_ring_clock} {
            lappend ring_flops $inst
        } else {
            flow_fail "scan flop [$inst getName] is clocked from '$port'"
        }
    }
    dict set lengths $chain $core_count
}

proc port_point {name} {
    pin_point [$::block findBTerm $name]
}

set ring_head ""
if {[dict get $lengths $scan_ring_chain] == 1} {
    # The ring chain's one clk flop is the one nearest its scan_in.
    set candidates [lmap inst $core_flops {expr {[regexp $sync_first_stage [$inst getName]] ? [continue] : $inst}}]
    set ring_head [nearest $candidates [port_point "scan_in\[$scan_ring_chain\]"]]
    set index [lsearch -exact $core_flops $ring_head]
    set core_flops [lreplace $core_flops $index $index]
}
set sequence {}
set point [port_point "scan_in\[0\]"]
foreach group [tree_order $core_flops clk] {
    set walked [walk $group $point]
    set sequence [concat $sequence $walked]
    set point [pin_point [lindex $walked end]]
}

set chains_after [dict create]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_point [port_point "scan_in\[$chain\]"]
    set out_point [port_point "scan_out\[$chain\]"]
    if {$chain == $scan_ring_chain && $ring_head ne ""} {
        set core [list $ring_head]
    } else {
        set length [dict get $lengths $chain]
        set piece [lrange $sequence $start [expr {$start + $length - 1}]]
        incr start $length
        set core [clear_end [order_piece $piece $in_point [expr {$chain == $scan_ring_chain ? "" : $out_point}]]]
    }
    if {$chain == $scan_ring_chain} {
        set latch [lindex [lmap inst [dict get $chains_before $chain] {
            expr {[$inst getMaster] eq $lockup ? $inst : [continue]}}] 0]
        if {$latch eq ""} {
            flow_fail "scan chain $chain has no lockup latch"
        }
        set ring_sequence {}
        set point [pin_point [lindex $core end]]
        foreach group [tree_order $ring_flops $scan_ring_clock] {
            set walked [walk $group $point]
            set ring_sequence [concat $ring_sequence $walked]
            set point [pin_point [lindex $walked end]]
        }
        set ring [clear_end [order_piece $ring_sequence [pin_point [lindex $core end]] $out_point]]
        dict set chains_after $chain [concat $core [list $latch] $ring]
    } else {
        dict set chains_after $chain $core
    }
}
if {$start != [llength $sequence]} {
    flow_fail "the chains take $start of [llength $sequence] clk flops"
}

# same elements, no chain over the limit
set before_names [lsort [lmap inst [concat {*}[dict values $chains_before]] {$inst getName}]]
set after_names [lsort [lmap inst [concat {*}[dict values $chains_after]] {$inst getName}]]
if {$before_names ne $after_names} {
    flow_fail "the new chains do not hold exactly the placement stage's elements"
}
dict for {chain elements} $chains_after {
    set flops [llength [lmap inst $elements {expr {[$inst getMaster] eq $lockup ? [continue] : $inst}}]]
    if {$flops > $scan_chain_limit} {
        flow_fail "scan chain $chain would hold $flops flops, over $scan_chain_limit"
    }
}

# links made again
dict for {chain elements} $chains_after {
    foreach inst $elements {
        [element_input $inst] disconnect
    }
    [dict get $chain_feeds $chain] disconnect
}
dict for {chain elements} $chains_after {
    set net [dict get $chain_heads $chain]
    foreach inst $elements {
        [element_input $inst] connect $net
        set net [[element_output $inst] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            [element_output $inst] connect $net
        }
    }
    [dict get $chain_feeds $chain] connect $net
}

# The lockup latch follows the ring chain's last clk flop onto its leaf.
set last_core [lindex [dict get $chains_after $scan_ring_chain] [expr {[lsearch -exact [dict get $chains_after $scan_ring_chain] $latch] - 1}]]
set latch_clock [$latch findITerm CLK]
$latch_clock disconnect
$latch_clock connect [[$last_core findITerm CLK] getNet]
$latch setLocation {*}[$last_core getLocation]
$latch setPlacementStatus PLACED

# link buffers left without loads
set removed 0
foreach inst [lsort -unique $link_cells] {
    if {[string match port_buffer_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}

write_scan_order $reports/scan_order.csv $chains_after
set report [open $reports/scan_restitch.txt w]
puts $report "chain,elements,first,first_to_scan_in_um,last,last_to_scan_out_um"
dict for {chain elements} $chains_after {
    set first [lindex $elements 0]
    set last [lindex $elements end]
    puts $report [format "%d,%d,%s,%.1f,%s,%.1f" $chain [llength $elements] [$first getName] \
        [expr {[distance [pin_point $first] [port_point "scan_in\[$chain\]"]] / double($dbu)}] [$last getName] \
        [expr {[distance [pin_point $last] [port_point "scan_out\[$chain\]"]] / double($dbu)}]]
}
close $report
puts "scan restitch: [llength $after_names] elements in $scan_chains chains in tree order, $removed link buffers removed"
puts [exec cat $reports/scan_restitch.txt]

# Links below the hold margin on the current estimate, before any hold repair
proc report_scan_links {file margin} {
    set out [open $file w]
    puts $out "chain,position,instance,same_leaf,hold_slack_ps"
    set below 0
    set below_across 0
    set links 0
    set worst ""
    dict for {chain elements} $::chains_after {
        set previous ""
        set position 0
        foreach inst $elements {
            if {$previous ne ""} {
                set pin [get_pins "[$inst getName]/[[[element_input $inst] getMTerm] getName]"]
                set slack [expr {[get_property $pin slack_min] * 1.0}]
                set same [expr {[clock_driver [$inst findITerm CLK]] eq [clock_driver [$previous findITerm CLK]]}]
                puts $out [format "%d,%d,%s,%d,%.2f" $chain $position [$inst getName] $same $slack]
                incr links
                if {$slack < $margin} {
                    incr below
                    if {!$same} {
                        incr below_across
                    }
                }
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            set previous $inst
            incr position
        }
    }
    close $out
    set text [format "scan_links %d, below the %g ps margin %d (%d between leaves), worst %.1f ps" \
        $links $margin $below $below_across $worst]
    puts $text
    return $text
}
