# ----------------------------------------------------------------------------
# path_classes.tcl -- worst setup path of each path class at a stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib corners.tcl]

set stage  [expr {[info exists env(CLASS_STAGE)] ? $env(CLASS_STAGE) : "5_dplace"}]
set output $env(CLASS_CSV)

# A placed stage is timed on placement parasitics with ideal clocks, the
# routed level on its extracted SPEF with its tree, at SS. The routed level
# is read as sign-off reads it, parasitics before the SDC and without the
# top's layout limits on the partition pins.
if {$stage eq "final"} {
    read_corner_views ss
    read_db $build_dir/final.odb
    read_spef $build_dir/final.spef
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
} else {
    load_stage $stage
    set_routing_layers -signal $signal_layers
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ============================================================================
# Classes
# ============================================================================
# Each class is a list of path filters, as options of find_timing_paths. A
# class takes the worst path that any of its filters finds.
proc cells_of {pattern} {
    get_cells -quiet -filter "full_name =~ $pattern"
}

set memories [get_cells -quiet -filter "ref_name =~ fake*"]
set classes {}

switch $level {
    asd_bank {
        lappend classes "memory access"   [list [list -from $memories] [list -to $memories]]
        lappend classes "spine exchange"  [list [list -to [get_ports xo_*]] [list -from [get_ports xi_*]]]
        lappend classes "reset"           [list [list -from [get_ports rst_n]]]
        lappend classes "scan"            [list [list -from [get_ports scan_in*]] [list -to [get_ports scan_out*]]]
        lappend classes "discrepancy"     [list [list -to [cells_of "u_discrepancy*"]]]
        lappend classes "bank control"    [list [list -to [cells_of "u_ctrl*"]]]
    }
    asd_factor {
        lappend classes "memory access"   [list [list -from $memories] [list -to $memories]]
        lappend classes "root search"     [list [list -to [cells_of "u_chien*"]] [list -to [cells_of "u_expand*"]]]
        lappend classes "candidates"      [list [list -to [cells_of "u_candidate*"]] [list -to [cells_of "u_inverse*"]]]
        lappend classes "partition ports" [list [list -from [get_ports {poly_* cand_ready}]] \
                                              [list -to [get_ports {cand_* poly_ready}]]]
        lappend classes "reset"           [list [list -from [get_ports rst_n]]]
        lappend classes "scan"            [list [list -from [get_ports scan_in*]] [list -to [get_ports scan_out*]]]
    }
    asd_top {
        set bank_out [get_pins -quiet u_bank*/xo_*]
        set bank_in  [get_pins -quiet u_bank*/xi_*]
        lappend classes "memory access"   [list [list -from $memories] [list -to $memories]]
        lappend classes "spine exchange"  [list [list -through $bank_out] [list -through $bank_in] \
                                              [list -to [cells_of "u_interp_ctrl.u_pivot*"]]]
        lappend classes "factor ports"    [list [list -through [get_pins -quiet u_factor/*]]]
        lappend classes "re-encoder"      [list [list -to [cells_of "u_reencode.u_lane*"]] \
                                              [list -to [cells_of "u_reencode.u_locator*"]] \
                                              [list -to [cells_of "u_reencode.u_inverse*"]]]
        lappend classes "multiplicity assignment" [list [list -to [cells_of "u_reencode.u_mult_assign*"]]]
        lappend classes "syndromes"       [list [list -to [cells_of "u_rx*"]]]
        lappend classes "scoring"         [list [list -to [cells_of "u_score*"]]]
        lappend classes "APB"             [list [list -from [get_clocks pclk]] [list -to [get_clocks pclk]]]
        lappend classes "reset"           [list [list -from [get_ports {rst_n presetn}]] \
                                              [list -from [cells_of "reset_*"]]]
        lappend classes "scan"            [list [list -from [get_ports scan_in*]] [list -to [get_ports scan_out*]]]
        lappend classes "symbol and codeword ports" [list [list -from [get_ports {sym_* cw_ready}]] \
                                              [list -to [get_ports {cw_* sym_ready}]]]
    }
}
lappend classes "any" [list [list]]

# ============================================================================
# Worst path of each class
# ============================================================================
proc worst_of {filters} {
    set best ""
    foreach filter $filters {
        set skip 0
        foreach {option objects} $filter {
            if {[llength $objects] == 0} {
                set skip 1
            }
        }
        if {$skip} {
            continue
        }
        set found [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$filter]
        foreach path $found {
            set slack [get_property $path slack]
            if {$best eq "" || $slack < [lindex $best 0]} {
                set best [list $slack [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    return $best
}

set channel [open $output w]
puts $channel "level,stage,class,setup_slack_ps,startpoint,endpoint"
set faults 0
foreach {name filters} $classes {
    set best [worst_of $filters]
    if {$best eq ""} {
        puts "fault    class $name: no path found"
        incr faults
        continue
    }
    lassign $best slack from to
    puts [format "class    %-26s %8.1f ps  %s -> %s" $name $slack $from $to]
    puts $channel [format "%s,%s,%s,%.1f,%s,%s" $level $stage $name $slack $from $to]
}

# ============================================================================
# Cells and area
# ============================================================================
lassign [core_utilization] core_area macro_area cell_area share
set cell_area [expr {$cell_area - [filler_area]}]
set share     [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "cells    area %.1f um2, utilization %.1f%%" $cell_area [expr {100.0 * $share}]]
puts $channel [format "%s,%s,cell area,%.1f,," $level $stage $cell_area]
close $channel

if {$faults} {
    puts "FAIL  path classes $level $stage: $faults classes without a path"
    exit 1
}
puts "DONE  path classes $level $stage: $output"
