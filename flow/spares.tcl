# Spare cell groups, sourced by the placement stage ahead of the routability-driven placement
# Each group stands on two abutting rows as fixed cells, with its inputs on a tie cell of its own
# and its outputs open. The flop hangs on the clk root, so that the tree gives it a leaf like any
# register and a fix that takes it changes no clock net.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {round($spare_reach * $dbu)}]
set reach_aim [expr {$reach - round($spare_reach_margin * $dbu)}]

# cells of one group, on two rows of about equal width
set group_cells {}
foreach {kind master_name count} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        flow_fail "spare cell $master_name is not in the libraries"
    }
    for {set index 0} {$index < $count} {incr index} {
        set name [expr {$count > 1 ? "${kind}_$index" : $kind}]
        lappend group_cells [list $name $master [$master getWidth]]
    }
}
set group_cells [lsort -integer -decreasing -index 2 $group_cells]
set lines {{} {}}
set line_widths {0 0}
foreach cell $group_cells {
    set line [expr {[lindex $line_widths 0] <= [lindex $line_widths 1] ? 0 : 1}]
    lset lines $line [concat [lindex $lines $line] [list $cell]]
    lset line_widths $line [expr {[lindex $line_widths $line] + [lindex $cell 2]}]
}
set group_width [expr {max([lindex $line_widths 0], [lindex $line_widths 1])}]
set group_width [expr {$site_width * int(ceil(double($group_width) / $site_width))}]

# free row spans
# Rows are cut round the macros. Fixed cells (taps) and the ends of the pin channels next to the
# macro clock pins, where the register-file clock gates go, are taken.
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
proc take {x0 y0 x1 y1} {
    global taken row_spans row_height
    foreach row_y [dict keys $row_spans] {
        if {$row_y < $y1 && $row_y + $row_height > $y0} {
            dict lappend taken $row_y [list $x0 $x1]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    if {[[$inst getMaster] isBlock]} {
        foreach pin {rclk wclk} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} continue
            set pin_box [$iterm getBBox]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set macro_box [$inst getBBox]
            set keep_out [expr {round(($macro_halo + $pin_channel) * $dbu)}]
            take [expr {[$macro_box xMin] - $keep_out}] [expr {$pin_y - 3 * $row_height}] \
                [expr {[$macro_box xMax] + $keep_out}] [expr {$pin_y + 3 * $row_height}]
        }
        continue
    }
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc span_free {x y width} {
    global row_spans taken
    if {![dict exists $row_spans $y]} {
        return 0
    }
    set inside 0
    foreach span [dict get $row_spans $y] {
        if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $taken $y]} {
        foreach interval [dict get $taken $y] {
            if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
                return 0
            }
        }
    }
    return 1
}

# The nearest place for a group to (x, y), on two rows, within a square of the given half side.
proc group_place {x y radius} {
    global row_spans row_height site_width group_width
    set best {}
    set best_distance [expr {2 * $radius + 1}]
    foreach row_y [dict keys $row_spans] {
        if {abs($row_y - $y) > $radius || ![dict exists $row_spans [expr {$row_y + $row_height}]]} continue
        foreach span [dict get $row_spans $row_y] {
            lassign $span span_x0 span_x1
            set x0 [expr {max($span_x0, $x - $radius - $group_width)}]
            set x1 [expr {min($span_x1 - $group_width, $x + $radius)}]
            for {set gx [expr {$span_x0 + $site_width * int(ceil(double($x0 - $span_x0) / $site_width))}]} \
                {$gx <= $x1} {incr gx $site_width} {
                set distance [expr {abs($gx + $group_width / 2 - $x) + abs($row_y + $row_height - $y)}]
                if {$distance >= $best_distance} continue
                if {[span_free $gx $row_y $group_width] && [span_free $gx [expr {$row_y + $row_height}] $group_width]} {
                    set best [list $gx $row_y]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# row sites, sampled each row and every micron, with their distance to the farthest cell of the
# nearest group
set samples {}
set step [expr {round($dbu)}]
dict for {row_y spans} $row_spans {
    foreach span $spans {
        for {set x [expr {[lindex $span 0] + $site_width / 2}]} {$x < [lindex $span 1]} {incr x $step} {
            lappend samples [list $x [expr {$row_y + $row_height / 2}]]
        }
        lappend samples [list [expr {[lindex $span 1] - $site_width / 2}] [expr {$row_y + $row_height / 2}]]
    }
}
set sample_reach [lrepeat [llength $samples] 1000000000]

set clock_net [[$block findBTerm clk] getNet]
set groups {}
set groups_box {}

proc add_group {gx gy} {
    global block db lines row_spans row_height taken groups groups_box clock_net samples sample_reach group_width
    set index [llength $groups]
    set tie_master [lindex [lsearch -inline -index 0 [concat {*}$lines] tie] 1]
    set tie_net [odb::dbNet_create $block spare_${index}_low]
    set cells {}
    foreach line $lines line_y [list $gy [expr {$gy + $row_height}]] {
        set orient [lindex [lindex [dict get $row_spans $line_y] 0] 2]
        set x $gx
        foreach cell $line {
            lassign $cell name master width
            set inst [odb::dbInst_create $block $master spare_${index}_$name]
            $inst setOrient $orient
            $inst setLocation $x $line_y
            $inst setPlacementStatus FIRM
            lappend cells $inst
            incr x $width
        }
        dict lappend taken $line_y [list $gx [expr {$gx + $group_width}]]
    }
    foreach inst $cells {
        set is_tie [string match *_tie [$inst getName]]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$is_tie} {
                    $iterm connect $tie_net
                }
                continue
            }
            if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net
            }
        }
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    lappend groups $cells

    # reach of every sample to this group's farthest cell, taken at the corners of the box of
    # the cells' centres
    set xs {}
    set ys {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    lappend groups_box [list $x0 $y0 $x1 $y1]
    set updated {}
    foreach sample $samples current $sample_reach {
        lassign $sample sx sy
        set far [expr {max(abs($sx - $x0), abs($sx - $x1)) + max(abs($sy - $y0), abs($sy - $y1))}]
        lappend updated [expr {min($current, $far)}]
    }
    set sample_reach $updated
}

proc reach_at {x y} {
    global groups_box
    set best 1000000000
    foreach box $groups_box {
        lassign $box x0 y0 x1 y1
        set best [expr {min($best, max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1)))}]
    }
    return $best
}

# seeds: the middle of every pin channel, then a checkerboard lattice over the core
set macro_rows [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict lappend macro_rows [[$inst getBBox] yMin] $inst
}
set channel_count 0
dict for {macro_y row_macros} $macro_rows {
    set row_macros [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row_macros]
    foreach {left right} $row_macros {
        set x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
        set y [expr {([[$left getBBox] yMin] + [[$left getBBox] yMax]) / 2}]
        set place [group_place [expr {$x - $group_width / 2}] $y [expr {round(8 * $dbu)}]]
        if {$place eq {}} {
            flow_fail "no room for a spare group in the pin channel of [$left getName] and [$right getName]"
        }
        add_group {*}$place
        incr channel_count
    }
}
if {$channel_count != $macro_count / 2} {
    flow_fail "spare groups in $channel_count pin channels, expected [expr {$macro_count / 2}]"
}
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
for {set j 0} {[$core yMin] + $j * $pitch <= [$core yMax]} {incr j} {
    for {set i [expr {$j % 2}]} {[$core xMin] + $i * $pitch <= [$core xMax]} {incr i 2} {
        set x [expr {[$core xMin] + $i * $pitch}]
        set y [expr {[$core yMin] + $j * $pitch}]
        if {[reach_at $x $y] <= $pitch / 2 + [expr {round(4 * $dbu)}]} continue
        set place [group_place $x $y [expr {$pitch / 2}]]
        if {$place ne {}} {
            add_group {*}$place
        }
    }
}

# Sites that no group reaches yet get one of their own, the farthest first.
while {1} {
    set worst -1
    set worst_value 0
    set index 0
    foreach value $sample_reach {
        if {$value > $worst_value} {
            set worst_value $value
            set worst $index
        }
        incr index
    }
    if {$worst_value <= $reach_aim} break
    lassign [lindex $samples $worst] x y
    set place [group_place $x $y [expr {$reach_aim / 2}]]
    if {$place eq {}} {
        flow_fail [format "no room for a spare group near %.2f %.2f um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    add_group {*}$place
}

set spare_count 0
foreach cells $groups {
    incr spare_count [llength $cells]
}
set farthest 0
foreach value $sample_reach {
    set farthest [expr {max($farthest, $value)}]
}
puts [format "spare cells: %d groups, %d cells, %d in pin channels, farthest sampled site %.2f um" \
    [llength $groups] $spare_count $channel_count [expr {double($farthest) / $dbu}]]
set spare_report [open $reports/place_spares.txt w]
puts $spare_report "groups [llength $groups]"
puts $spare_report "cells $spare_count"
puts $spare_report "pin_channel_groups $channel_count"
puts $spare_report [format "farthest_sampled_site_um %.2f" [expr {double($farthest) / $dbu}]]
close $spare_report
