# Via resistance, shared by the layout stages (through setup.tcl) and by the extraction of the
# final parasitics (extract.tcl). It needs flow_fail, $tech(platform) and $signal_layers.

# Via resistance
# The kit's extraction rules hold no via resistance, nor does its technology LEF, so the extractor
# gives every via 0 ohm unless the database's cut layers carry one. On the ECO layout of release
# 1.3 that left the extracted SPEF with half the sign-off's total resistance (9.0 against 18.7
# Mohm), the clock arrivals about 9 ps early at SS, and the hand-off views and SDC with them. The
# kit's own set-up states each via's resistance for the flow's estimates, in the libraries' unit
# (kohm); this puts those values onto the cut layers in ohm. The finishing stages and the views
# call it before the extraction whose parasitics leave the flow. The stages up to routing do not:
# with the vias from the first stage on (run r25), the clock stage's trial route read a port skew
# of 42.3 ps at SS on its own tree, over its stop of 25 ps, and the tree is built for an estimate
# without them.
proc set_via_resistance {} {
    set path $::tech(platform)/setRC.tcl
    if {![file isfile $path]} {
        flow_fail "via resistance: $path does not exist"
    }
    set file [open $path]
    set text [read $file]
    close $file
    set count 0
    foreach {-> name value} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $text] {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
            flow_fail "via resistance: $path names $name, which is no cut layer of the technology"
        }
        if {![string is double -strict $value] || $value <= 0} {
            flow_fail "via resistance: $name has $value in $path"
        }
        $layer setResistance [sta::resistance_ui_sta $value]
        incr count
    }
    # Every via between two routing layers, up to the top signal layer, needs its value.
    set top [[[ord::get_db_tech] findLayer [lindex $::signal_layers end]] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
        set below [$layer getLowerLayer]
        set above [$layer getUpperLayer]
        if {[$layer getType] eq "CUT" && $below ne "NULL" && [$below getRoutingLevel] > 0 && $above ne "NULL"
            && [$above getRoutingLevel] <= $top && [$layer getResistance] <= 0} {
            flow_fail "via resistance: the kit's set-up gives none for [$layer getName]"
        }
    }
    return $count
}
