# Test edit for a layout without spares: one buffer is bypassed, which keeps the logic and not the
# timing

# The widest signal net that a buffer drives with 8 to 20 loads stands in for pipe_ren. Its loads
# move to the buffer's input net, and the buffer's output net keeps only its driver, as the spent
# net of the fix does. The input's driver then carries the loads and their wire alone.
set buffer NULL
set buffer_span 0
foreach inst [$block getInsts] {
    if {![string match BUFx* [[$inst getMaster] getName]]} continue
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {![plain_net $in] || ![plain_net $out]} continue
    set loads [llength [eco_loads $out]]
    if {$loads < 8 || $loads > 20} continue
    set width [span $out]
    if {$width > $buffer_span} {
        set buffer $inst
        set buffer_span $width
    }
}
if {$buffer eq "NULL"} {
    flow_fail "no buffer to bypass"
}
set in [[$buffer findITerm A] getNet]
set out [[$buffer findITerm Y] getNet]
puts [format "eco: bypass %s, %d loads of %s over %.1f um move to %s" [$buffer getName] \
    [llength [eco_loads $out]] [$out getName] $buffer_span [$in getName]]
foreach iterm [eco_loads $out] {
    eco_move $iterm $in
}

set eco_changed [list [$in getName] [$out getName]]
