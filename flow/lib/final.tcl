# ----------------------------------------------------------------------------
# final.tcl -- final database, netlist, parasitics and reports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

read_corner_views {ss tt ff}
read_db $build_dir/11_eco.odb
set_routing_layers -signal $signal_layers

# The database and DEF go out before extraction, which drops the router's
# patches.
save_stage final
write_verilog -remove_cells {TAPCELL_* FILLER*} $build_dir/final.v

# ============================================================================
# Parasitics
# ============================================================================
# The kit has one rule set, so one SPEF serves every corner. The open
# OpenROAD extracts the DEF just written, as sign-off does: the router's own
# extraction of the same DEF with the same rules gave 7.7 to 9% more
# capacitance, and final setup slack 5.5 to 13.9 ps below sign-off's
# (runs/extraction.rst).
set ::env(EXC_ACTION) extract
set ::env(EXC_LEFS)   [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEFS)]
set ::env(EXC_DEF)    $build_dir/final.def
set ::env(EXC_RULES)  $rc_rules
set ::env(EXC_VIA_RC) $kit_dir/setRC.tcl
set ::env(EXC_SPEF)   $build_dir/final.spef
file delete -force $build_dir/final.spef
if {[catch {exec $::env(EXTRACTOR) -no_init -no_splash -exit -threads 1 \
        [file join [file dirname [info script]] extract_def.tcl] > $build_dir/final_extract.log 2>@1} error]
    || ![file exists $build_dir/final.spef]} {
    puts "ERROR: extraction failed, see $build_dir/final_extract.log: $error"
    exit 1
}
foreach corner {ss tt ff} {
    read_spef -corner $corner $build_dir/final.spef
}

# ============================================================================
# Constraints
# ============================================================================
# The SDC is read after the parasitics, as sign-off reads it. Its port
# delays count from the register nearest the mean clock arrival, which is
# chosen from the arrivals at the time the SDC is read.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ============================================================================
# Reports
# ============================================================================
report_built_stage final
foreach corner {ss tt ff} {
    set report $build_dir/final_$corner.rpt
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $report
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
    report_clock_latency -corner $corner >> $report
    report_clock_skew -corner $corner >> $report
    puts [format "corner   %s setup %s ps, hold %s ps" $corner \
        [corner_slack $corner max] [corner_slack $corner min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt
report_power -corner tt > $build_dir/final_power.rpt
