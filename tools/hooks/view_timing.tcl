# Timing of the hand-off views, sourced by flow/top/abstract.tcl after the
# constraints and before the view is written.
#
# laypnr times the inputs of one gate that carry one signal as switching
# together (set_joint_inputs 1, its default), faster on the early side than
# the sign-off timer, which times them one by one. The views are read
# against sign-off, so they are written with the inputs one by one.
set_joint_inputs 0
