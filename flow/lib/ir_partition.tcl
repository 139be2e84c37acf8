# ----------------------------------------------------------------------------
# ir_partition.tcl -- early static IR drop of a placed partition
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 5_dplace

set_routing_layers -signal $signal_layers
estimate_parasitics -placement
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Memories take the specification's figures; cells take the timer's
set memory_mw {fakeregfile_32x46 1.5 fakeregfile_128x64 2.5 fakeram_256x64 3.0}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $memory_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $memory_mw $master] * 1e-3}]
    }
}
set powers [sta::design_power [sta::cmd_scene]]
puts [format "power    cells %.2f mW" [expr {[lindex $powers 3] * 1e3}]]

# ============================================================================
# Sources
# ============================================================================
# The top's M7 straps, 10 um apart, land on the partition's M6 supply
# straps. Each crossing is a source.
foreach {net volts} [list VDD $supply VSS 0.0] {
    set file $build_dir/sources_$net.csv
    set channel [open $file w]
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            for {set x [expr {[$box xMin] / $units + 2.0}]} {$x < [$box xMax] / $units} {set x [expr {$x + 10.0}]} {
                puts $channel [format "%.3f, %.3f, 0.5, %.2f" $x $y $volts]
                incr count
            }
        }
    }
    close $channel
    puts "sources  $net: $count on M6"
    analyze_power_grid -net $net -vsrc $file -voltage_file $build_dir/ir_$net.csv
}
