# Release 1.2 fix: pipe_ren becomes rd_needs_tile AND quad_ok, built in the nearest spare group's and2

# nets of the base
set pipe_ren [eco_net pipe_ren]
set needs_tile [eco_net rd_needs_tile]
set quad_ok [eco_net u_tiles.u_ctrl.quad_ok]
set old_driver [eco_driver $pipe_ren]
set needs_tile_driver [eco_driver $needs_tile 1]
set quad_ok_driver [eco_driver $quad_ok 1]
set pipe_ren_loads [eco_loads $pipe_ren]
if {[llength $pipe_ren_loads] == 0} {
    flow_fail "net [$pipe_ren getName] has no loads"
}
foreach net [list $pipe_ren $needs_tile $quad_ok] driver [list $old_driver $needs_tile_driver $quad_ok_driver] {
    puts "eco: net [$net getName], driver [eco_pin_name $driver], [llength [eco_loads $net]] loads"
}

# centre of the new gate's pins
set points [lmap iterm [concat $pipe_ren_loads [list $needs_tile_driver $quad_ok_driver]] {eco_pin_xy $iterm}]
set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
puts [format "eco: centre of %d pins at (%.2f, %.2f) um" [llength $points] $centre_x $centre_y]

# nearest free spare and2
# A group's and2 is free while both its inputs sit on the net that the group's tie cell drives and
# its output is open. The tie net is found by its driver, since its name is not fixed.
set spare NULL
set spare_distance 0
set groups 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_and2$} [$inst getName] -> group]} continue
    incr groups
    set tie_cell [$block findInst spare_${group}_tie]
    set tie [[$inst findITerm A] getNet]
    set free [expr {$tie_cell ne "NULL" && $tie ne "NULL" && [[$inst findITerm B] getNet] eq $tie}]
    if {$free} {
        set tie_drivers [lmap iterm [$tie getITerms] {
            expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
        }]
        set free [expr {$tie_drivers eq [list $tie_cell]}]
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        set free 0
    }
    if {!$free} {
        puts "eco: [$inst getName] is not free"
        continue
    }
    lassign [eco_pin_xy $output] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$spare eq "NULL" || $distance < $spare_distance} {
        set spare $inst
        set spare_tie $tie
        set spare_distance $distance
    }
}
if {$spare eq "NULL"} {
    flow_fail "no free spare and2 among $groups spare groups"
}
puts [format "eco: spare %s (%s) of %d groups, %.2f um from the centre, inputs on %s" [$spare getName] \
    [[$spare getMaster] getName] $groups $spare_distance [$spare_tie getName]]

# The old driver stays in place, its output on a net of its own without loads.
set spent_name eco_pipe_ren_spent
if {[$block findNet $spent_name] ne "NULL"} {
    flow_fail "net $spent_name is already in the design"
}
set spent [odb::dbNet_create $block $spent_name]
eco_move $old_driver $spent

# the spare takes over pipe_ren
eco_move [$spare findITerm A] $needs_tile
eco_move [$spare findITerm B] $quad_ok
set output [$spare findITerm Y]
set open_net [$output getNet]
eco_move $output $pipe_ren

set eco_changed [list [$pipe_ren getName] [$needs_tile getName] [$quad_ok getName] [$spare_tie getName] $spent_name]
# An output left on a net of its own leaves that net empty, which then changes too.
if {$open_net ne "NULL"} {
    lappend eco_changed [$open_net getName]
}
