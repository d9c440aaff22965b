# Router settings for the timing of every stage of the flow

# Inputs of one gate that share a net are timed one at a time, as sign-off's
# timer does (see model_timing.tcl). Release 3.0's stages compare each scene
# with the release goals, so they read the paths as sign-off reads them.
set_joint_inputs 0
