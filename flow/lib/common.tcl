# ----------------------------------------------------------------------------
# common.tcl -- design loading, saving and reports of every stage
# ----------------------------------------------------------------------------

set level     $env(LEVEL)
set build_dir $env(BUILD_DIR)
set kit_dir   $env(KIT_DIR)
set sdc_dir   [expr {[info exists env(SDC_DIR)] ? $env(SDC_DIR) : "constraints"}]
set flow_dir  [file normalize [file join [file dirname [info script]] ..]]

source [file join $flow_dir $level setup.tcl]

# ============================================================================
# Views
# ============================================================================
# The flow times at SS. Only the partition views are also written at TT and
# FF, each from a session of its own corner.
proc read_views {{corner SS}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $::env(PARTITION_LIBS)] {
        read_liberty $lib
    }
}

proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc [file join $::sdc_dir $::level.sdc]
    }
    read_sdc $sdc
    source $::kit_dir/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

# ============================================================================
# Stages
# ============================================================================
# The top's layout stages also hold each partition port to its budget
proc read_port_budgets {} {
    if {[info exists ::env(PORT_BUDGET_SDC)] && $::env(PORT_BUDGET_SDC) ne ""} {
        read_sdc $::env(PORT_BUDGET_SDC)
    }
}

proc load_stage {stage} {
    read_views
    read_db $::build_dir/$stage.odb
    read_constraints
    read_port_budgets
}

proc save_stage {stage} {
    global_connect
    write_db  $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

# Netlist for equivalence and sign-off, without the taps that have no logic
proc save_netlist {stage} {
    write_verilog -remove_cells {TAPCELL_*} $::build_dir/$stage.v
}

# ============================================================================
# Reports
# ============================================================================
proc core_utilization {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set width  [expr {[$master getWidth] / $units + 2 * $::macro_halo}]
            set height [expr {[$master getHeight] / $units + 2 * $::macro_halo}]
            set macro_area [expr {$macro_area + $width * $height}]
        } elseif {[$master getType] ne "CORE_WELLTAP"} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    list $core_area $macro_area $cell_area \
        [expr {$cell_area / ($core_area - $macro_area)}]
}

proc report_stage {stage {timed 1}} {
    lassign [core_utilization] core_area macro_area cell_area share
    set cells [llength [get_cells *]]
    puts [format "stage    %s %s" $::level $stage]
    puts [format "util     %.1f %% (cells %.1f um2, macros with halo %.1f um2, core %.1f um2, %d instances)" \
        [expr {100.0 * $share}] $cell_area $macro_area $core_area $cells]
    if {!$timed} {
        return
    }

    set report $::build_dir/$stage.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > $report
    report_checks -path_delay min -group_path_count 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    puts [format "wns      %.1f ps" [sta::worst_slack -max]]
    puts [format "tns      %.1f ps" [sta::total_negative_slack -max]]
    puts [format "hold     %.1f ps" [sta::worst_slack -min]]
}
