# laypnr's own detailed route options for the metal-only ECO, sourced by flow/eco_route.tcl

# The scratch layout has no constraints, so the changed nets are routed without timing. Without
# timing laypnr cures no antenna with a repeater, and bridges alone leave every cell in place.
set route_options {-no_timing -bridge_antennas}
