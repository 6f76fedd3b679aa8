# laypnr's own hold repair option for the routing stage, sourced by flow/route.tcl

# Without -hold_missed_only, hold repair also pads endpoints that already meet the margin. On the
# first layout with the clock stage's trial route it added 1,373 buffers at the routing stage for
# 11 endpoints that missed the 6 ps margin by 0.5 ps at most. The margin itself is unchanged.
set route_hold_options {-hold_missed_only}
