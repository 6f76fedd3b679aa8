# laypnr's own timer setting, sourced by every layout stage through flow/setup.tcl

# laypnr times the inputs of a gate that carry one signal as switching together; the sign-off's
# timer takes them one by one. Every stage, the hand-off views among them, is held to the
# sign-off's reading. On the layout of run r17 the joint reading made one quad_ready hold path
# 6.2 ps optimistic at SS (an OA331 with two inputs on one net).
set_joint_inputs 0
