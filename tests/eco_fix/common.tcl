# Net measures shared by the test edits

# half perimeter of a net's pins, in microns
proc span {net} {
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    set x [lmap box $boxes {$box xMin}]
    set y [lmap box $boxes {$box yMin}]
    expr {([tcl::mathfunc::max {*}$x] - [tcl::mathfunc::min {*}$x]
        + [tcl::mathfunc::max {*}$y] - [tcl::mathfunc::min {*}$y]) / double($::dbu)}
}

# a routed signal net inside the block
proc plain_net {net} {
    expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]
        && [llength [$net getBTerms]] == 0 && [$net getWire] ne "NULL"}
}
