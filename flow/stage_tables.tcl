# Tables for the stage WNS and R/C correlation checks, written from inside a layout stage

set table_layers {M1 M2 M3 M4 M5 M6 M7}

proc csv_field {text} {
    if {[regexp {[,"]} $text]} {
        return "\"[string map {\" \"\"} $text]\""
    }
    return $text
}

# Setup is judged at the slow corner. Stages that define scenes call it ss, the others have one.
proc slow_scene {} {
    set names [lmap scene [get_scenes] {get_full_name $scene}]
    if {"ss" in $names} {
        return ss
    }
    if {[llength $names] != 1} {
        flow_fail "no slow scene among [join $names {, }]"
    }
    return [lindex $names 0]
}

# Setup slack of every endpoint without the stage margin, which goes into its own column.
# The constraints are read again at margin 0 and the parasitics made again, because the loads
# of the constraints are timed wrongly against parasitics from before. The stage margin and its
# parasitics are put back at the end.
proc write_timing_table {stage file {parasitics {}}} {
    set margin $::tech(margin,$stage)
    set stage_margin $::setup_margin
    read_constraints 0
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
    uplevel #0 $parasitics

    set scene [slow_scene]
    set limit 1000000
    set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count $limit -endpoint_path_count 1]
    if {[llength $ends] >= $limit} {
        flow_fail "timing table $stage: $limit paths found, more endpoints may exist"
    }
    set slacks [dict create]
    foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            flow_fail "timing table $stage: no slack at $pin"
        }
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    if {[dict size $slacks] == 0} {
        flow_fail "timing table $stage: no setup endpoint"
    }
    set worst [worst_slack -max -scene $scene]
    set total [total_negative_slack -max -scene $scene]

    set out [open $file w]
    puts $out "stage,kind,endpoint,slack_ps,margin_ps"
    puts $out [format "%s,wns,,%.3f,%g" $stage $worst $margin]
    puts $out [format "%s,tns,,%.3f,%g" $stage $total $margin]
    dict for {pin slack} $slacks {
        puts $out [format "%s,endpoint,%s,%.3f,%g" $stage [csv_field $pin] $slack $margin]
    }
    close $out
    puts [format "timing table %s: %d endpoints, wns %.1f ps, tns %.1f ps, margin %g ps" \
        $stage [dict size $slacks] $worst $total $margin]

    read_constraints $stage_margin
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
    uplevel #0 $parasitics
}

# Routed length of each net on each layer, in um. The lengths are read from the report file,
# because the log prints only the first thousand nets.
proc net_layer_lengths {path} {
    file delete -force $path
    with_output_to_variable text {
        report_wire_length -net [get_nets *] -detailed_route -verbose -file $path
    }
    if {![file isfile $path]} {
        flow_fail "wire lengths: no report at $path"
    }
    set file [open $path]
    set header [regexp -all -inline {\S+} [gets $file]]
    if {[lrange $header 0 4] ne {tool net total_wl #pins #vias}} {
        close $file
        flow_fail "wire lengths: unexpected header '$header' in $path"
    }
    set layers [lmap column [lrange $header 5 end] {
        if {![regexp {^(.+)_wl$} $column -> layer]} {
            close $file
            flow_fail "wire lengths: unexpected column $column in $path"
        }
        set layer
    }]
    set lengths [dict create]
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words]} continue
        if {[llength $words] != [llength $header]} {
            close $file
            flow_fail "wire lengths: unexpected line '$line' in $path"
        }
        set net [string map {\\ {}} [lindex $words 1]]
        set layer_lengths [dict create]
        foreach layer $layers length [lrange $words 5 end] {
            if {![string is double -strict $length]} {
                close $file
                flow_fail "wire lengths: unexpected line '$line' in $path"
            }
            if {$length > 0} {
                dict set layer_lengths $layer $length
            }
        }
        dict set lengths $net $layer_lengths
    }
    close $file
    if {[dict size $lengths] == 0} {
        flow_fail "wire lengths: no net has routed wires"
    }
    return $lengths
}

# Total wire resistance (ohm) and capacitance (fF) of each net in a SPEF file
# Net names are compared without their escapes, which the SPEF writer and the wire report place
# differently (a dot is escaped in the SPEF only).
proc spef_totals {path} {
    if {![file isfile $path]} {
        flow_fail "no SPEF at $path"
    }
    set file [open $path]
    set names [dict create]
    set totals [dict create]
    set cap_scale ""
    set res_scale ""
    set section ""
    set net ""
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        set key [lindex $words 0]
        switch -glob -- $key {
            *C_UNIT {
                set cap_scale [dict get {FF 1.0 PF 1e3 NF 1e6} [string toupper [lindex $words 2]]]
                set cap_scale [expr {$cap_scale * [lindex $words 1]}]
            }
            *R_UNIT {
                set res_scale [dict get {OHM 1.0 KOHM 1e3} [string toupper [lindex $words 2]]]
                set res_scale [expr {$res_scale * [lindex $words 1]}]
            }
            *NAME_MAP {
                set section names
            }
            *PORTS {
                set section ports
            }
            *D_NET {
                if {$cap_scale eq "" || $res_scale eq "" || $section in {net res}} {
                    close $file
                    flow_fail "$path: net [lindex $words 1] comes before the units or inside another net"
                }
                set net [lindex $words 1]
                if {[dict exists $names $net]} {
                    set net [dict get $names $net]
                }
                set net [string map {\\ {}} $net]
                dict set totals $net [list 0.0 [expr {[lindex $words 2] * $cap_scale}]]
                set section net
            }
            *RES {
                set section res
            }
            *CAP - *CONN {
                if {$net eq ""} {
                    close $file
                    flow_fail "$path: $key outside a net"
                }
                set section net
            }
            *END {
                set section ""
                set net ""
            }
            default {
                if {$section eq "names" && [string match {\*[0-9]*} $key]} {
                    dict set names $key [lindex $words 1]
                } elseif {$section eq "res" && [llength $words] == 4} {
                    lassign [dict get $totals $net] res cap
                    dict set totals $net [list [expr {$res + [lindex $words 3] * $res_scale}] $cap]
                }
            }
        }
    }
    close $file
    if {$section in {net res}} {
        flow_fail "$path ends inside net $net"
    }
    if {$cap_scale eq "" || $res_scale eq "" || [dict size $totals] == 0} {
        flow_fail "$path holds no units or no nets"
    }
    return $totals
}

# Least-squares unit value of each layer, so that the lengths of every net times these values
# come closest to that net's total. Item is 0 for resistance and 1 for capacitance.
proc fit_unit_values {totals lengths layers item} {
    set size [llength $layers]
    for {set row 0} {$row < $size} {incr row} {
        for {set column 0} {$column <= $size} {incr column} {
            set matrix($row,$column) 0.0
        }
    }
    dict for {net layer_lengths} $lengths {
        if {![dict exists $totals $net]} continue
        set value [lindex [dict get $totals $net] $item]
        set vector [lmap layer $layers {expr {[dict exists $layer_lengths $layer] ? [dict get $layer_lengths $layer] : 0.0}}]
        for {set row 0} {$row < $size} {incr row} {
            set left [lindex $vector $row]
            if {$left == 0} continue
            for {set column 0} {$column < $size} {incr column} {
                set matrix($row,$column) [expr {$matrix($row,$column) + $left * [lindex $vector $column]}]
            }
            set matrix($row,$size) [expr {$matrix($row,$size) + $left * $value}]
        }
    }

    # Gaussian elimination with partial pivoting
    for {set pivot 0} {$pivot < $size} {incr pivot} {
        set best $pivot
        for {set row [expr {$pivot + 1}]} {$row < $size} {incr row} {
            if {abs($matrix($row,$pivot)) > abs($matrix($best,$pivot))} {
                set best $row
            }
        }
        if {$matrix($best,$pivot) == 0} {
            flow_fail "layer fit: no length on [lindex $layers $pivot]"
        }
        for {set column 0} {$column <= $size} {incr column} {
            set swap $matrix($pivot,$column)
            set matrix($pivot,$column) $matrix($best,$column)
            set matrix($best,$column) $swap
        }
        for {set row [expr {$pivot + 1}]} {$row < $size} {incr row} {
            set factor [expr {$matrix($row,$pivot) / $matrix($pivot,$pivot)}]
            for {set column $pivot} {$column <= $size} {incr column} {
                set matrix($row,$column) [expr {$matrix($row,$column) - $factor * $matrix($pivot,$column)}]
            }
        }
    }
    set values [lrepeat $size 0.0]
    for {set row [expr {$size - 1}]} {$row >= 0} {incr row -1} {
        set sum $matrix($row,$size)
        for {set column [expr {$row + 1}]} {$column < $size} {incr column} {
            set sum [expr {$sum - $matrix($row,$column) * [lindex $values $column]}]
        }
        lset values $row [expr {$sum / $matrix($row,$row)}]
    }
    return $values
}

# Extracted wire length, R and C of each layer over all signal nets
# The extraction keeps no layer for its resistors and capacitors, so each net's extracted total
# is shared out over its layers in proportion to its routed length on each layer times a unit
# value. The unit values are fitted by least squares to the extracted totals of all nets, so
# the shares come from extraction and not from the layer RC of the flow. A layer's figure is
# exact for nets that lie on one layer and a share for the others.
proc write_rc_extracted {file spef} {
    set totals [spef_totals $spef]
    set lengths [net_layer_lengths [file rootname $file]_lengths.txt]

    set layers {}
    dict for {net layer_lengths} $lengths {
        foreach layer [dict keys $layer_lengths] {
            if {$layer ni $layers} {
                lappend layers $layer
            }
        }
    }
    set layers [lsort -dictionary $layers]
    set unit(0) [fit_unit_values $totals $lengths $layers 0]
    set unit(1) [fit_unit_values $totals $lengths $layers 1]
    foreach layer $layers res $unit(0) cap $unit(1) {
        if {$res <= 0 || $cap <= 0} {
            flow_fail [format "rc table: fitted %s at %.4g ohm/um and %.4g fF/um, not a share" $layer $res $cap]
        }
    }

    foreach layer $layers {
        set sum($layer,length) 0.0
        set sum($layer,0) 0.0
        set sum($layer,1) 0.0
    }
    set missing 0
    set unrouted 0
    set unrouted_cap 0.0
    set residual(0) 0.0
    set residual(1) 0.0
    set total(0) 0.0
    set total(1) 0.0
    dict for {net layer_lengths} $lengths {
        if {![dict exists $totals $net]} {
            if {[dict size $layer_lengths]} {
                incr missing
            }
            continue
        }
        if {[tcl::mathop::+ 0.0 {*}[dict values $layer_lengths]] == 0} {
            continue
        }
        foreach item {0 1} {
            set value [lindex [dict get $totals $net] $item]
            set weights {}
            foreach layer $layers fitted $unit($item) {
                set length [expr {[dict exists $layer_lengths $layer] ? [dict get $layer_lengths $layer] : 0.0}]
                lappend weights [expr {$length * $fitted}]
            }
            set weight_sum [tcl::mathop::+ {*}$weights]
            foreach layer $layers weight $weights {
                set sum($layer,$item) [expr {$sum($layer,$item) + $value * $weight / $weight_sum}]
            }
            set residual($item) [expr {$residual($item) + abs($value - $weight_sum)}]
            set total($item) [expr {$total($item) + $value}]
        }
        dict for {layer length} $layer_lengths {
            set sum($layer,length) [expr {$sum($layer,length) + $length}]
        }
    }
    dict for {net value} $totals {
        if {![dict exists $lengths $net] || [tcl::mathop::+ 0.0 {*}[dict values [dict get $lengths $net]]] == 0} {
            incr unrouted
            set unrouted_cap [expr {$unrouted_cap + [lindex $value 1]}]
        }
    }
    if {$missing > 0} {
        flow_fail "rc table: $missing routed nets have no parasitics in $spef"
    }

    set out [open $file w]
    puts $out "# Extracted totals of each net in [file tail $spef], shared over its layers by routed length times a fitted unit value."
    puts $out [format "# Fitted ohm/um: %s" [join [lmap layer $layers value $unit(0) {format "%s %.5g" $layer $value}] ", "]]
    puts $out [format "# Fitted fF/um: %s" [join [lmap layer $layers value $unit(1) {format "%s %.5g" $layer $value}] ", "]]
    puts $out [format "# Mean per-net deviation from the fit: R %.1f%%, C %.1f%%" \
        [expr {100 * $residual(0) / $total(0)}] [expr {100 * $residual(1) / $total(1)}]]
    puts $out [format "# Left out: %d nets without wires, %.1f fF" $unrouted $unrouted_cap]
    foreach layer $layers {
        if {$layer ni $::table_layers && $sum($layer,length) > 0} {
            puts $out [format "# Outside the table: %s %.1f um, %.1f ohm, %.1f fF" $layer $sum($layer,length) $sum($layer,0) $sum($layer,1)]
        }
    }
    puts $out "layer,wire_length_um,res_ohm,cap_ff"
    foreach layer $::table_layers {
        if {$layer in $layers} {
            puts $out [format "%s,%.3f,%.3f,%.3f" $layer $sum($layer,length) $sum($layer,0) $sum($layer,1)]
        } else {
            puts $out "$layer,0,0,0"
        }
    }
    close $out
    puts "rc table: [file tail $file] from [dict size $totals] nets of [file tail $spef]"
}

# Total wire R and C of the global-route estimate at the slow scene, in ohm and fF
proc estimate_totals {spef} {
    file delete -force $spef [file rootname $spef]_[slow_scene].spef
    estimate_parasitics -global_routing -spef_file $spef
    if {![file isfile $spef]} {
        set spef [file rootname $spef]_[slow_scene].spef
    }
    set res 0.0
    set cap 0.0
    dict for {net value} [spef_totals $spef] {
        set res [expr {$res + [lindex $value 0]}]
        set cap [expr {$cap + [lindex $value 1]}]
    }
    return [list $res $cap]
}

# Global-route estimate of wire length, R and C of each layer over all signal nets
# The estimate is linear in the unit R and C of each layer, so the share of one layer is what
# the estimate gives with every other layer set to zero, less what it gives with all at zero.
# The layer RC of the flow is read again at the end, and the estimate made again with it.
proc write_rc_estimate {file spef} {
    set layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
        }
    }

    uplevel #0 {source $tech(layer_rc,routed)}
    set all [estimate_totals $spef]
    foreach layer $layers {
        set_layer_rc -layer $layer -resistance 0 -capacitance 0
    }
    set none [estimate_totals $spef]
    foreach layer $layers {
        uplevel #0 {source $tech(layer_rc,routed)}
        foreach other $layers {
            if {$other ne $layer} {
                set_layer_rc -layer $other -resistance 0 -capacitance 0
            }
        }
        set share($layer) [lmap value [estimate_totals $spef] base $none {expr {$value - $base}}]
    }
    uplevel #0 {source $tech(layer_rc,routed)}
    estimate_parasitics -global_routing

    foreach item {0 1} name {R C} {
        set sum [lindex $none $item]
        foreach layer $layers {
            set sum [expr {$sum + [lindex $share($layer) $item]}]
        }
        if {abs($sum - [lindex $all $item]) > 0.001 * [lindex $all $item]} {
            flow_fail [format "rc estimate: layer shares of %s add up to %.6g, the estimate is %.6g" $name $sum [lindex $all $item]]
        }
    }

    with_output_to_variable text {
        report_wire_length -summary -global_route
    }
    set lengths [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)um\s+[0-9.]+%$} $line -> layer length]} {
            dict set lengths $layer $length
        }
    }
    if {[dict size $lengths] == 0} {
        flow_fail "rc estimate: no global-route lengths by layer"
    }

    set out [open $file w]
    puts $out "# Global-route estimate of each layer, with the other layers set to zero. Lengths are those of the global routes."
    puts $out [format "# Not on a layer: %.1f ohm, %.1f fF" {*}$none]
    foreach layer $layers {
        if {$layer ni $::table_layers && ([lindex $share($layer) 0] > 0 || [lindex $share($layer) 1] > 0)} {
            puts $out [format "# Outside the table: %s %.1f ohm, %.1f fF" $layer {*}$share($layer)]
        }
    }
    puts $out "layer,wire_length_um,res_ohm,cap_ff"
    foreach layer $::table_layers {
        set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
        puts $out [format "%s,%.3f,%.3f,%.3f" $layer $length {*}$share($layer)]
    }
    close $out
    puts [format "rc table: %s, estimate %.1f ohm and %.1f fF" [file tail $file] {*}$all]
}

# Clock arrivals and port skew
# Port registers are counted as the sign-off's functional mode counts them: every register on a
# path from an input other than the clocks, the resets and scan_mode, or to an output. scan_en
# stays in, so that every scan flop counts. The mean is taken over every register of the clock.
proc port_registers {clock} {
    set quiet [get_ports {clk ring_clk rst_n ring_rst_n scan_mode}]
    set inputs [lmap port [all_inputs] {expr {$port in $quiet ? [continue] : $port}}]
    set cells [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set cells [get_full_name $cell] 1
    }
    set pins {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        if {[dict exists $cells [get_full_name [$pin instance]]]} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

# {scene {pin arrival}} of every register of the clock but the macros, in ps
proc register_arrivals {clock} {
    set block [ord::get_db_block]
    set found [dict create]
    dict for {scene pins} [::clock_arrival::sinks $clock] {
        dict for {pin time} $pins {
            set name [get_full_name $pin]
            set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
            if {$inst eq "NULL"} {
                flow_fail "clock arrivals: no instance for $name"
            }
            if {[[$inst getMaster] isBlock]} continue
            dict set found $scene $name $time
        }
    }
    if {![dict size $found]} {
        flow_fail "clock arrivals: no register of $clock has a propagated arrival"
    }
    return $found
}

# Writes every register's arrival at each scene, and returns {scene {skew pin count mean}} of the
# port registers, the skew being the largest distance from the mean arrival.
proc write_clock_arrivals {stage file {clock clk}} {
    set arrivals [register_arrivals $clock]
    set ports [port_registers $clock]
    set out [open $file w]
    puts $out "stage,scene,pin,arrival_ps,port"
    set result [dict create]
    dict for {scene pins} $arrivals {
        set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / double([dict size $pins])}]
        set worst -1.0
        set worst_pin ""
        set count 0
        set is_port [dict create]
        foreach pin $ports {
            dict set is_port $pin 1
        }
        dict for {pin time} $pins {
            set port [dict exists $is_port $pin]
            puts $out [format "%s,%s,%s,%.3f,%d" $stage $scene [csv_field $pin] $time $port]
            if {$port} {
                incr count
                if {abs($time - $mean) > $worst} {
                    set worst [expr {abs($time - $mean)}]
                    set worst_pin $pin
                }
            }
        }
        if {$count == 0} {
            close $out
            flow_fail "clock arrivals: no port register of $clock at $scene"
        }
        dict set result $scene [list $worst $worst_pin $count $mean]
    }
    close $out
    return $result
}

# Port skew of clk at the slow and fast scenes against a limit, reported and held
proc check_port_skew {stage file report limit} {
    set result [write_clock_arrivals $stage $file]
    set text {}
    set over {}
    foreach scene {ss ff} {
        if {![dict exists $result $scene]} {
            flow_fail "port skew: no scene $scene"
        }
        lassign [dict get $result $scene] skew pin count mean
        lappend text [format "port_skew_clk_%s_ps %.1f at %s (%d port registers, mean arrival %.1f, limit %g)" \
            $scene $skew $pin $count $mean $limit]
        if {$skew > $limit} {
            lappend over $scene
        }
    }
    set out [open $report w]
    puts $out [join $text \n]
    close $out
    puts [join $text \n]
    if {[llength $over]} {
        flow_fail "$stage: port skew of clk over $limit ps at [join $over {, }] (see $report)"
    }
}
