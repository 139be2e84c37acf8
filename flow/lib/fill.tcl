# ----------------------------------------------------------------------------
# fill.tcl -- filler cells in the gaps of the rows
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_built_stage 9_antenna

# Plain fillers of both flavours, no decap: decap cells placed after routing
# can break spacing to the wires already there.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

save_stage 10_fill
