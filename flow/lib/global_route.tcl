# ----------------------------------------------------------------------------
# global_route.tcl -- global route and repair on its parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_built_stage 6_clock
set_wire_rc -clock -layer M5

# A quarter of each layer's tracks is held back for the detailed router,
# unless the level's setup gives its own share
if {![info exists routing_reserve]} {
    set routing_reserve 0.25
}
set_global_routing_layer_adjustment $signal_layers $routing_reserve

# Share of nets that the router weights by their slack, unless the level's
# setup gives its own
if {![info exists routing_critical_nets]} {
    set routing_critical_nets 10
}
global_route -congestion_iterations 50 -critical_nets_percentage $routing_critical_nets -verbose \
    -congestion_report_file $build_dir/7_groute.congestion.rpt

# ============================================================================
# Repair on routed wires
# ============================================================================
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Repairs moved cells, so the changed nets are routed again
global_route -start_incremental
global_route -end_incremental
write_guides $build_dir/7_groute.guide

estimate_parasitics -global_routing
save_stage 7_groute
report_built_stage 7_groute
