# ----------------------------------------------------------------------------
# extract_def.tcl -- a level's final DEF extracted, or timed with a SPEF
# ----------------------------------------------------------------------------
# The final stage runs the extraction in the open OpenROAD, which reads the
# DEF as sign-off does (runs/extraction.rst gives the reason). make
# extraction-compare runs both actions in the router and in the open
# OpenROAD, so that the two extractions of the same DEF with the same rules,
# and the timing of each SPEF, can be set side by side.
#
# Environment:
#   EXC_ACTION   extract: write EXC_SPEF from the DEF
#                time:    time the DEF with EXC_SPEF at SS in mode func
#   EXC_LEFS     technology LEF first, then cells, memories and partitions
#   EXC_DEF      the level's final DEF
#   EXC_RULES    extraction rules (extract)
#   EXC_VIA_RC   the kit's RC settings, whose via resistances (in kohm, the
#                kit's unit of resistance) go onto the cut layers (extract)
#   EXC_LIBS     SS Liberty of cells, memories and partitions (time)
#   EXC_SDC      the level's func constraints (time)
#   EXC_SPEF     SPEF written (extract) or read (time)
#
# Prints one line:  extract done   or
#                    time SETUP_PS HOLD_PS   (hold at SS, for reference only)

proc exc_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
    return $::env($name)
}

set action [exc_env EXC_ACTION]
foreach lef [exc_env EXC_LEFS] {
    read_lef $lef
}

if {$action eq "extract"} {
    read_def [exc_env EXC_DEF]
    # The kit's via resistances, as its RC settings give them in kohm. The
    # settings are read as text, since the extractor needs no timer.
    set tech [ord::get_db_tech]
    set file [open [exc_env EXC_VIA_RC]]
    set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $file]]
    close $file
    if {[llength $vias] == 0} {
        puts "ERROR: no via resistance in [exc_env EXC_VIA_RC]"
        exit 1
    }
    foreach {line via kohm} $vias {
        set layer [$tech findLayer $via]
        if {$layer eq "NULL"} {
            puts "ERROR: no layer $via"
            exit 1
        }
        $layer setResistance [expr {$kohm * 1000.0}]
    }
    extract_parasitics -ext_model_file [exc_env EXC_RULES]
    write_spef [exc_env EXC_SPEF]
    puts "extract done"
} elseif {$action eq "time"} {
    foreach lib [exc_env EXC_LIBS] {
        read_liberty $lib
    }
    read_def [exc_env EXC_DEF]
    read_spef [exc_env EXC_SPEF]
    set ::clock_tree_built 1
    read_sdc [exc_env EXC_SDC]
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -format full_clock_expanded
    puts [format "time %.1f %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
    puts "ERROR: unknown EXC_ACTION $action"
    exit 1
}
