# ----------------------------------------------------------------------------
# eco_round.tcl -- ECO round on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_built_stage 10_fill

# The round times on the extracted wires of the filled database. The
# level's eco.tcl decides from them whether edits are needed and holds them
# in the proc eco_edits.
extract_parasitics -ext_model_file $rc_rules -for_timing
set eco_needed 0
source [file join $flow_dir $level eco.tcl]

# Places and masters of the cells, to find the nets that the edits touched
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

set touched {}
if {$eco_needed} {
    remove_fillers
    set before [cell_places]
    global_route -start_incremental
    eco_edits
    detailed_placement
    set block [ord::get_db_block]
    dict for {name place} [cell_places] {
        if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    lassign [split $signal_layers -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $build_dir/11_eco.drc.rpt

    # Rerouted nets can end in shorts with their untouched neighbours, which
    # the incremental route leaves in place. The nets of each marker lose
    # their wires and are routed again, for at most three rounds.
    for {set round 1} {$round <= 3} {incr round} {
        set channel [open $build_dir/11_eco.drc.rpt]
        set marked [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
        close $channel
        if {[llength $marked] == 0} {
            break
        }
        puts "eco      round $round: [llength $marked] nets in route markers ripped up"
        global_route -start_incremental
        foreach name $marked {
            set net [$block findNet [string range $name 4 end]]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
            -output_drc $build_dir/11_eco.drc.rpt
    }
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    global_connect
}
puts "eco      [dict size $touched] nets rerouted"

save_stage 11_eco
