# Test edit for a layout without spares: the inputs of two gates are swapped, which keeps the logic

# The two-input gates with the longest pairs of input nets, on four nets in all, stand in for the
# fix's gate and its input nets.
set eco_changed {}
foreach round {1 2} {
    set gate NULL
    set gate_span 0
    foreach inst [$block getInsts] {
        if {![regexp {^(N?AND2|N?OR2|XN?OR2)x} [[$inst getMaster] getName]]} continue
        set net_a [[$inst findITerm A] getNet]
        set net_b [[$inst findITerm B] getNet]
        if {![plain_net $net_a] || ![plain_net $net_b] || $net_a eq $net_b} continue
        if {[$net_a getName] in $eco_changed || [$net_b getName] in $eco_changed} continue
        set width [expr {min([span $net_a], [span $net_b])}]
        if {$width > $gate_span} {
            set gate $inst
            set gate_span $width
        }
    }
    if {$gate eq "NULL"} {
        flow_fail "no gate to swap"
    }
    set net_a [[$gate findITerm A] getNet]
    set net_b [[$gate findITerm B] getNet]
    puts [format "eco: swap the inputs of %s (%s), nets %s and %s, the shorter over %.1f um" [$gate getName] \
        [[$gate getMaster] getName] [$net_a getName] [$net_b getName] $gate_span]
    eco_move [$gate findITerm A] $net_b
    eco_move [$gate findITerm B] $net_a
    lappend eco_changed [$net_a getName] [$net_b getName]
}
