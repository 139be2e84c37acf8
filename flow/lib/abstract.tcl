# ----------------------------------------------------------------------------
# abstract.tcl -- LEF and timing view of a placed partition
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Views are written from the SDC without the driving cell, which would
# otherwise be counted into every arc of the model.
set asd_views 1
set corner $env(ABSTRACT_CORNER)
read_views [string toupper $corner]
read_db $build_dir/$env(ABSTRACT_STAGE).odb
read_constraints

set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
puts "abstract $level $corner from $env(ABSTRACT_STAGE)"
