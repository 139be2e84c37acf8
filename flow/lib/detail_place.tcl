# ----------------------------------------------------------------------------
# detail_place.tcl -- legal placement and early congestion
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 4_stitch

set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer M5

estimate_parasitics -placement
repair_design

# Setup repair at placement: scan flops of drive 1 now carry the chain's
# extra load, and wires across the top's strips need sizing before the tree.
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 5_dplace
save_netlist 5_dplace
estimate_parasitics -placement
report_stage 5_dplace

# ============================================================================
# Congestion
# ============================================================================
# A global route of the placed cells, for its overflow only. Nothing of it is
# kept in the database.
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $build_dir/5_dplace.congestion.rpt \
    -guide_file $build_dir/5_dplace.guide
