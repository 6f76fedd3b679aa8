# laypnr's own timer setting for the hand-off view sessions, sourced by flow/views.tcl

# laypnr times the inputs of a gate that carry one signal as switching together; the sign-off's
# timer takes them one by one. The timing models are held to the sign-off's reading, so they are
# written with each input on its own. On the layout of run r17 the joint reading made the SS
# model's quad_ready hold 6.2 ps shorter than the flat block (an OA331 with two inputs on one net).
set_joint_inputs 0
