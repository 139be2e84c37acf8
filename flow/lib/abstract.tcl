# ----------------------------------------------------------------------------
# abstract.tcl -- LEF and timing view of a partition
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Views are written from the SDC without the driving cell, which would
# otherwise be counted into every arc of the model. Each corner's view is
# written in a session of its own: with several corners loaded, every view
# gets the slow clock-to-output and hides hold at the top.
set asd_views 1
set corner $env(ABSTRACT_CORNER)
set stage  $env(ABSTRACT_STAGE)
read_views [string toupper $corner]
read_db $build_dir/$stage.odb
set_routing_layers -signal $signal_layers

# A routed partition is timed with its tree and extracted wires
if {$stage eq "final"} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $build_dir/final.spef
} else {
    read_constraints
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
puts "abstract $level $corner from $stage"
