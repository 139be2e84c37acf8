# ----------------------------------------------------------------------------
# detail_route.tcl -- detailed route on the global guides
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_built_stage 7_groute

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build_dir/8_droute.drc.rpt -skip_antennas -verbose 1

save_stage 8_droute
extract_parasitics -ext_model_file $rc_rules -for_timing
report_built_stage 8_droute
