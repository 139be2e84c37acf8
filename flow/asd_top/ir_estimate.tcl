# ----------------------------------------------------------------------------
# ir_estimate.tcl -- early static IR drop of the placed top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
load_stage 5_dplace

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# M8 and M9 carry no resistance in the kit's views, which stops the solver.
# They get the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ============================================================================
# Instance powers
# ============================================================================
# Memories take the specification's figures. The partitions' abstracts have
# no power, so each gets its memories plus its cell area at the top's own
# power density of logic.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set memory_mw {fakeram_256x128 5.0 fakeregfile_32x46 1.5 fakeregfile_128x64 2.5 fakeram_256x64 3.0}
set partition_memories {asd_bank {fakeregfile_32x46 4} asd_factor {fakeregfile_128x64 2 fakeram_256x64 1}}
set partition_cell_area [dict create asd_bank $env(BANK_CELL_AREA) asd_factor $env(FACTOR_CELL_AREA)]

set logic_power 0.0
set logic_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / $units / $units}]
}
set powers [sta::design_power [sta::cmd_scene]]
set logic_power [lindex $powers 3]
set density [expr {$logic_power / $logic_area}]
puts [format "power    top cells %.2f mW on %.0f um2, %.3f uW/um2" \
    [expr {$logic_power * 1e3}] $logic_area [expr {$density * 1e6}]]

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $memory_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $memory_mw $master] * 1e-3}]
    } elseif {[dict exists $partition_memories $master]} {
        set watts [expr {[dict get $partition_cell_area $master] * $density}]
        dict for {memory count} [dict get $partition_memories $master] {
            set watts [expr {$watts + $count * [dict get $memory_mw $memory] * 1e-3}]
        }
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        puts [format "power    %s %.2f mW" [$inst getName] [expr {$watts * 1e3}]]
    }
}

# ============================================================================
# Bumps
# ============================================================================
# 16 um pads, one of each rail every 40 um, the two rails 20 um apart. Each
# pad feeds the M9 straps under it.
set die [$block getDieArea]
set width  [expr {[$die dx] / $units}]
set height [expr {[$die dy] / $units}]
foreach {net volts shift} [list VDD $supply 0.0 VSS 0.0 20.0] {
    set file $build_dir/bumps_$net.csv
    set channel [open $file w]
    for {set x [expr {20.0 + $shift}]} {$x < $width} {set x [expr {$x + 40.0}]} {
        for {set y 20.0} {$y < $height} {set y [expr {$y + 40.0}]} {
            puts $channel [format "%.1f, %.1f, 16, %.2f" $x $y $volts]
        }
    }
    close $channel
    analyze_power_grid -net $net -vsrc $file -voltage_file $build_dir/ir_$net.csv
}
