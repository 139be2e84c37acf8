# ----------------------------------------------------------------------------
# global_place.tcl -- timing-driven global placement and port buffers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 2_scan

set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer M5

# Fixed seed and thread count, so that the run repeats exactly
global_placement -timing_driven -density $place_density -pad_left 0 -pad_right 0 -random_seed 1

estimate_parasitics -placement
buffer_ports
repair_design

save_stage 3_gplace
save_netlist 3_gplace
report_stage 3_gplace
