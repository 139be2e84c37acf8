# ----------------------------------------------------------------------------
# antenna.tcl -- antenna check and repair on the detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_built_stage 8_droute

# The kit has no diode cell, so violations are cured by metal bridges and
# the changed nets are routed again.
set violations [check_antennas -report_file $build_dir/9_antenna.check.rpt]
puts "antenna  $violations violations after detailed route"
if {$violations > 0} {
    repair_antennas -jumper_only
    lassign [split $signal_layers -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $build_dir/9_antenna.drc.rpt
    set violations [check_antennas -report_file $build_dir/9_antenna.check.rpt]
    puts "antenna  $violations violations after repair"
}

save_stage 9_antenna
