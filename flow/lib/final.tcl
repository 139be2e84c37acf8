# ----------------------------------------------------------------------------
# final.tcl -- final database, netlist, parasitics and reports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_built_stage 11_eco {ss tt ff}

# The database and DEF go out before extraction, which drops the router's
# patches.
save_stage final
write_verilog -remove_cells {TAPCELL_* FILLER*} $build_dir/final.v

# ============================================================================
# Parasitics
# ============================================================================
# The kit has one rule set, so one SPEF serves every corner
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
foreach corner {ss tt ff} {
    read_spef -corner $corner $build_dir/final.spef
}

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
