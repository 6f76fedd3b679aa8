# laypnr's own repair options for the ECO stage, sourced by flow/eco.tcl

# Setup repair may also move cells along late paths and place a crowded die again. On a routed
# design only sizing and buffering are wanted, so that the cells it keeps stay where they are.
set setup_options {-skip_cell_moves -skip_placing_again}

# Without -hold_missed_only, hold repair at a margin of 0 also pads endpoints that meet hold. On
# the layout of run r12 it added 674 buffers for 6 failing endpoints, and with it 6. The failing
# endpoints are aimed 6 ps past zero, the hold margin of the clock tree and route stages.
set hold_options {-hold_missed_only -hold_beyond 6}
