# Floorplan stage: outline, macro rows, pins, taps, scan flops and power grid

source $::env(FLOW_DIR)/setup.tcl

set results [flow_env RESULT_DIR]
set reports [flow_env REPORT_DIR]
file mkdir $results $reports

read_constraints $tech(margin,floorplan)
check_constraints $reports/floorplan_check_setup.rpt

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# cell and macro area
# Each flop that will be swapped for its scan twin is counted at the twin's area, so the
# utilization holds once scan is in.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> base suffix]
        && [dict exists $scan_flop_map $base]} {
        set twin [$db findMaster [dict get $scan_flop_map $base]$suffix]
        if {$twin eq "NULL"} {
            flow_fail "no scan twin for [$master getName]"
        }
        set master $twin
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# outline
set site [[$db findMaster $tech(tap)] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set height_goal [expr {sqrt($core_area / $aspect_ratio)}]
set rows_goal [expr {$row_multiple * round($height_goal / $row_height / $row_multiple)}]
puts [format "outline: %d rows fixed, %d from the netlist's area at %.0f%%" $core_rows $rows_goal [expr {100 * $core_utilization}]]
set rows $core_rows
set core_height [expr {$rows * $row_height}]
set sites [expr {round($aspect_ratio * $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tech(platform)/openRoad/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# macro rows
# Each row spans the east two thirds of the core and holds four face-to-face pairs, MY on the
# left and R0 on the right, so that both macros of a pair put their pins into one channel.
if {[llength $macros] != $macro_count} {
    flow_fail "found [llength $macros] macros, expected $macro_count"
}
set slots {}
foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $macro_master} {
        flow_fail "macro $name is a [[$inst getMaster] getName], not a $macro_master"
    }
    if {![regexp {slot([01])_([cz][0-3])(\.|/|$)} $name -> slot member]} {
        flow_fail "macro $name has no slot and member in its name"
    }
    if {[dict exists $slots $slot,$member]} {
        flow_fail "macros $name and [[dict get $slots $slot,$member] getName] share slot $slot $member"
    }
    dict set slots $slot,$member $inst
}

set macro_master_object [$db findMaster $macro_master]
set macro_width [um [$macro_master_object getWidth]]
set macro_height [um [$macro_master_object getHeight]]

# pin column and the tracks above it
# The M4 supply strips of the register file start 24 nm inside its pin column. A via dropped
# onto a pin from M5 pushes its M4 enclosure into that gap, against the strips, and the router
# drops one wherever an M5 track crosses a pin. Each macro is therefore placed with its pin
# column between two tracks of the layer above, so that every pin is left on a plain M4 wire.
set pin_left [$macro_master_object getWidth]
set pin_right 0
set pin_layer NULL
foreach mterm [$macro_master_object getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_left [expr {min($pin_left, [$box xMin])}]
            set pin_right [expr {max($pin_right, [$box xMax])}]
            set pin_layer [$box getTechLayer]
        }
    }
}
if {$pin_layer eq "NULL" || $pin_right - $pin_left > [$pin_layer getWidth] * 2} {
    flow_fail "the signal pins of $macro_master do not stand in one column on one edge"
}
set access_layer [[$pin_layer getUpperLayer] getUpperLayer]
lassign [[$block findTrackGrid $access_layer] getGridPatternX 0] track_origin track_count track_step
set macro_width_dbu [$macro_master_object getWidth]

# Distance in dbu from the pin column to the nearest track of the access layer, negative where
# a track crosses the pins.
proc pin_clearance {x orientation} {
    global macro_width_dbu pin_left pin_right track_origin track_step
    set center [expr {($pin_left + $pin_right) / 2.0}]
    if {$orientation eq "MY"} {
        set center [expr {$macro_width_dbu - $center}]
    }
    set phase [expr {fmod($x + $center - $track_origin, $track_step)}]
    if {$phase < 0} {
        set phase [expr {$phase + $track_step}]
    }
    return [expr {min($phase, $track_step - $phase) - ($pin_right - $pin_left) / 2.0}]
}

# pair offsets in sites
# The site grid and the track grid meet again every few sites. Each pair starts a whole number
# of those periods after the last, so that every pair has the pin clearance of the first.
set site_dbu [$site getWidth]
set period 1
while {($period * $site_dbu) % $track_step != 0} {
    incr period
}
set facing_offset [expr {int(ceil(($macro_width_dbu + round($pin_channel / $site_width) * $site_dbu) / double($site_dbu)))}]
set pair_end [expr {int(ceil(($facing_offset * $site_dbu + $macro_width_dbu) / double($site_dbu)))}]
set pair_pitch [expr {$period * int(ceil($pair_end / double($period)))}]
set offsets {}
for {set pair 0} {$pair < [llength $macro_order] / 2} {incr pair} {
    lappend offsets [expr {$pair * $pair_pitch}] [expr {$pair * $pair_pitch + $facing_offset}]
}
set channel [expr {[um [expr {$facing_offset * $site_dbu - $macro_width_dbu}]]}]
set row_width [um [expr {[lindex $offsets end] * $site_dbu + $macro_width_dbu}]]

# row start
# The row is centred between the front end and the east edge, then moved by at most half a
# period to the site that gives both macros of a pair the widest clearance.
set front_end_edge [expr {$core_llx + $core_width / 3.0}]
set centre_site [expr {round(($front_end_edge + ($core_urx - $front_end_edge - $row_width) / 2.0 - $core_llx) / $site_width)}]
set core_llx_dbu [$core xMin]
set start_site ""
set clearance -1e9
for {set step 0} {$step < $period} {incr step} {
    set candidate [expr {$centre_site + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    set x [expr {$core_llx_dbu + $candidate * $site_dbu}]
    set candidate_clearance [expr {min([pin_clearance $x MY], [pin_clearance [expr {$x + $facing_offset * $site_dbu}] R0])}]
    if {$candidate_clearance > $clearance} {
        set start_site $candidate
        set clearance $candidate_clearance
    }
}
if {$clearance <= 0} {
    flow_fail "no macro position keeps the [$access_layer getName] tracks off the pins of $macro_master"
}
set row_start [expr {$core_llx + $start_site * $site_width}]
if {$row_start < $front_end_edge || $row_start + $row_width > $core_urx} {
    flow_fail [format "macro row of %.2f um does not fit between %.2f and %.2f" $row_width $front_end_edge $core_urx]
}

set macro_y [dict create 0 [expr {$core_ury - $macro_height}] 1 $core_lly]
foreach slot {0 1} {
    foreach member $macro_order offset $offsets orientation {MY R0 MY R0 MY R0 MY R0} {
        set inst [dict get $slots $slot,$member]
        place_macro -macro_name [$inst getName] -location [list [expr {$row_start + $offset * $site_width}] [dict get $macro_y $slot]] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
}

check_macros

# pins
source $::env(FLOW_DIR)/pins.tcl

# taps
# The halo cuts the rows round each macro, which keeps cells out of its pin access.
tapcell -distance $tap_distance -tapcell_master $tech(tap) -endcap_master $tech(tap) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops and power grid
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/pdn.tcl

# summary
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tech(tap)} {
        set master [$inst getMaster]
        set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {$core_width * $core_height}]
set summary [open $reports/floorplan.txt w]
puts $summary [format "die_um %.3f x %.3f" $die_width $die_height]
puts $summary [format "core_um %.3f x %.3f" $core_width $core_height]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "tap_area_um2 %.1f" $tap_area]
puts $summary [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "utilization_with_taps_pct %.2f" [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $summary [format "macro_row_x_um %.3f %.3f" $row_start [expr {$row_start + $row_width}]]
puts $summary [format "pin_channel_um %.3f" $channel]
puts $summary [format "pin_track_clearance_nm %.1f" [expr {1000.0 * [um $clearance]}]]
close $summary

write_timing_table floorplan $reports/timing_floorplan.csv
write_db $results/floorplan.odb
write_def $results/floorplan.def
