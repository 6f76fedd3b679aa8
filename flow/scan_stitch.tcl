# Scan chains stitched by location, with the ring_clk flops last in their chain behind a lockup latch

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: bands across the core, west to east in even bands and back in odd ones.
proc serpentine {insts} {
    set band_height [expr {round($::scan_band * $::dbu)}]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A segment must not end on a synchronizer's first stage, because its QN would then leave
# through a latch or a port. Such a flop trades places with the one before it.
proc away_from_end {insts} {
    set last [expr {[llength $insts] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        if {![regexp $::sync_first_stage [[lindex $insts $index] getName]]} break
    }
    if {$index == 0 && [regexp $::sync_first_stage [[lindex $insts 0] getName]]} {
        flow_fail "every flop of a chain segment is a synchronizer's first stage"
    }
    if {$index < $last} {
        set moved [lindex $insts $index]
        set insts [lreplace $insts $index $index]
        lappend insts $moved
    }
    return $insts
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq $scan_ring_clock} {
        lappend ring_flops $inst
    } elseif {$port eq "clk"} {
        lappend core_flops $inst
    } else {
        flow_fail "scan flop [$inst getName] is clocked from '$port'"
    }
}
set core_flops [serpentine $core_flops]
set ring_flops [away_from_end [serpentine $ring_flops]]

# chain lengths
# The ring_clk flops close their chain behind the lockup latch. Where they alone fill more than a
# chain's share, that chain starts with a single clk flop, so that scan_in stays on clk, and the
# other clk flops are shared among the other chains.
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set ring_count [llength $ring_flops]
set lengths {}
if {($ring_count + 1) * $scan_chains <= $total} {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    }
    lset lengths $scan_ring_chain [expr {[lindex $lengths $scan_ring_chain] - $ring_count}]
} else {
    set spread [expr {[llength $core_flops] - 1}]
    set sharing [expr {$scan_chains - 1}]
    set rank 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {$chain == $scan_ring_chain} {
            lappend lengths 1
        } else {
            lappend lengths [expr {$spread / $sharing + ($rank < $spread % $sharing)}]
            incr rank
        }
    }
}

# A chain of one clk flop cannot move a synchronizer's first stage away from its end, so that
# flop trades places with the nearest flop before it that is no first stage.
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [lindex $lengths $chain]
    if {$length == 1 && [regexp $sync_first_stage [[lindex $core_flops $start] getName]]} {
        for {set other [expr {$start - 1}]} {$other >= 0} {incr other -1} {
            if {![regexp $sync_first_stage [[lindex $core_flops $other] getName]]} break
        }
        if {$other < 0} {
            flow_fail "no flop can take the place of a synchronizer in a chain of one"
        }
        set moved [lindex $core_flops $start]
        lset core_flops $start [lindex $core_flops $other]
        lset core_flops $other $moved
    }
    incr start $length
}

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [lindex $lengths $chain]
    dict set chains $chain [away_from_end [lrange $core_flops $start [expr {$start + $length - 1}]]]
    incr start $length
}

# stitch
set tie_net [$block findNet scan_tie_low]
set lockup [$db findMaster $lockup_latch]
set report [open $reports/scan_chains.txt w]
set stitched [dict create]
puts $report [format "%-6s %7s %7s %7s  %s" chain length clk ring "first / last"]
dict for {chain flops} $chains {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
        flow_fail "scan ports of chain $chain are missing"
    }
    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port_in connect $net
    }

    set core_count [llength $flops]
    set ring_count 0
    if {$chain == $scan_ring_chain} {
        set last [lindex $flops end]
        set latch [odb::dbInst_create $block $lockup scan_lockup_$chain]
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        lappend flops $latch
        set flops [concat $flops $ring_flops]
        set ring_count [llength $ring_flops]
    }

    dict set stitched $chain $flops
    foreach inst $flops {
        if {[$inst getMaster] eq $lockup} {
            set si [$inst findITerm D]
            set so Q
        } else {
            set si [$inst findITerm SI]
            set so QN
        }
        $si disconnect
        $si connect $net
        set net [output_net $inst $so]
    }

    # The port's buffer, where synthesis left one, now takes the chain's last QN.
    set old [$port_out getNet]
    set driver ""
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set feed [[$driver getInst] findITerm A]
        set constant [$feed getNet]
        $feed disconnect
        $feed connect $net
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        $port_out disconnect
        $port_out connect $net
        set constant $old
    }
    # a tie cell left without loads goes
    if {$constant ne "NULL" && [llength [$constant getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$constant getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $constant
        }
    }

    puts $report [format "%-6d %7d %7d %7d  %s / %s" $chain [expr {$core_count + $ring_count}] $core_count $ring_count \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
write_scan_order $reports/scan_order.csv $stitched

# scan_en tree
# Leaves take consecutive flops of the chains, which stitching has already grouped by place,
# and each level above groups the buffers below it the same way.
set enable_buffer [$db findMaster $scan_enable_buffer]
set loads {}
dict for {chain flops} $chains {
    foreach inst $flops {
        lappend loads [$inst findITerm SE]
    }
}
foreach inst $ring_flops {
    lappend loads [$inst findITerm SE]
}
set level 0
while {[llength $loads] > $scan_enable_fanout} {
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $scan_enable_fanout} {
        set group [lrange $loads $first [expr {$first + $scan_enable_fanout - 1}]]
        set name scan_en_l${level}_[llength $drivers]
        set buffer [odb::dbInst_create $block $enable_buffer $name]
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [centre [$iterm getInst]] cx cy
            incr x $cx
            incr y $cy
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    incr level
}
set enable [[$block findBTerm scan_en] getNet]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $enable
}

# the tie is spent
if {[llength [$tie_net getITerms]] != 1} {
    flow_fail "scan_tie_low still drives [expr {[llength [$tie_net getITerms]] - 1}] pins"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

puts "scan stitch: $total flops in $scan_chains chains, [llength $ring_flops] on ring_clk, scan_en tree of $level levels"
