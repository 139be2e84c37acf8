# ----------------------------------------------------------------------------
# inputs_apart.tcl -- laypnr: inputs of a gate timed one by one
# ----------------------------------------------------------------------------

# laypnr times the inputs of a gate that switch on one clock edge as
# switching together, which adds up to 6.5 ps a gate at SS. A timing view
# is characterized one port at a time and cannot hold that, so the parent
# check also times its flat paths without it.
set_joint_inputs 0
