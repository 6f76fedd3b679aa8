# Picture of a stage's DEF, drawn by OpenROAD (QT_QPA_PLATFORM=offscreen)

source $::env(TECH_TCL)
foreach lef $tech(lef) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
# The picture covers the die exactly, so that marks can be drawn on it at known places. The
# supply straps on M8 and M9 would cover the whole block, so supply nets are left out.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDefUnits])}]
save_image -resolution $resolution \
    -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)

if {![file exists $::env(PICTURE_PNG)]} {
    puts "FLOW FAIL: no picture written to $::env(PICTURE_PNG)"
    exit 1
}
