# ----------------------------------------------------------------------------
# floorplan.tcl -- bank macros and pins
# ----------------------------------------------------------------------------

# ============================================================================
# Register files along the north edge
# ============================================================================
# Each macro stands upright with its pin edge turned east (MY), towards the
# lanes that it serves, which lie east of it. The four share the width
# evenly, in the order of their row bits.
set macros [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    $inst getName
}]]
if {[llength $macros] != 4} {
    error "floorplan: expected 4 register files, found [llength $macros]"
}

set slot  [expr {$core_width / 4.0}]
set index 0
foreach name $macros {
    set inst   [$block findInst $name]
    set width  [expr {[[$inst getMaster] getWidth] / $units}]
    set height [expr {[[$inst getMaster] getHeight] / $units}]
    set x [expr {$core_x0 + $macro_halo + $index * $slot}]
    set y [expr {$core_y1 - $macro_halo - $height}]
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    incr index
}

# ============================================================================
# Pins
# ============================================================================
# The exchange ports and clk face the spine near the inner corner. Reset and
# scan sit west of them on the same edge.
lassign $exchange_pin_span from to
set exchange_pins [concat [get_ports xo_*] [get_ports xi_*] [get_ports clk]]
set_io_pin_constraint -pin_names $exchange_pins \
    -region bottom:[expr {$die_width * $from}]-[expr {$die_width * $to}]

lassign $control_pin_span from to
set_io_pin_constraint -pin_names [get_ports {rst_n scan_en test_mode scan_in* scan_out*}] \
    -region bottom:[expr {$die_width * $from}]-[expr {$die_width * $to}]
