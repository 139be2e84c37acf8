# ----------------------------------------------------------------------------
# floorplan.tcl -- top partitions, buffers and pins
# ----------------------------------------------------------------------------

# ============================================================================
# Partitions
# ============================================================================
# Two bank columns around the spine, mirrored so that every bank's exchange
# pins face the spine near the die's centre line. u_bank2 mirrors u_bank0
# across the spine, so each xo_ bit of the pair lies at the same x.
set factor_x [expr {$die_width - $edge_margin - $factor_width}]
set factor_y [expr {($die_height - $factor_height) / 2}]
set east_x   [expr {$factor_x - $factor_channel - $bank_width}]
set west_x   [expr {$east_x - $column_channel - $bank_width}]
set south_y  [expr {($die_height - $spine_height) / 2 - $bank_height}]
set north_y  [expr {($die_height + $spine_height) / 2}]

# A mirrored partition's pins land on the top's tracks only where its
# origin leaves them there: M5 in x and M4 in y. Each place is moved up to
# the first one that keeps every pin layer on its tracks. M3 and M5 tracks
# can't both be met under a mirror, so partition pins avoid M3.
proc track_aligned {position size mirrored tracks} {
    set dbu [expr {round($position * $::units)}]
    set extent [expr {round($size * $::units)}]
    for {set step 0} {$step < 2000} {incr step} {
        set fits 1
        foreach {pitch offset} $tracks {
            set edge [expr {$mirrored ? $dbu + $extent - 2 * $offset : $dbu}]
            if {$edge % $pitch} {
                set fits 0
                break
            }
        }
        if {$fits} {
            return [expr {$dbu / $::units}]
        }
        incr dbu
    }
    error "floorplan: no track-aligned place near $position"
}
set vertical_tracks   {48 12}
set horizontal_tracks {48 12}

set partition_places [dict create \
    u_bank0  [list $west_x   $north_y] \
    u_bank1  [list $east_x   $north_y] \
    u_bank2  [list $west_x   $south_y] \
    u_bank3  [list $east_x   $south_y] \
    u_factor [list $factor_x $factor_y]]
dict for {name place} $partition_places {
    set orient [dict get $partition_orientations $name]
    set master [[$block findInst $name] getMaster]
    lassign $place x y
    set x [track_aligned $x [expr {[$master getWidth] / $units}] \
        [expr {$orient in {MY R180}}] $vertical_tracks]
    set y [track_aligned $y [expr {[$master getHeight] / $units}] \
        [expr {$orient in {MX R180}}] $horizontal_tracks]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Column channels north and south of the spine
# Global placement filled them with re-encoder ring flops whose logic lies in
# the west region, and their wires overflowed the global route at the
# channels' mouths. A soft blockage keeps global placement out and leaves the
# channels to repair and clock buffers.
foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3} {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set channel [odb::dbBlockage_create $block \
        [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    $channel setSoft
}

# ============================================================================
# Received-word buffers in the west region
# ============================================================================
# Side by side, centred on the spine, facing each other across their
# interface logic: the western one turned MY (pins east), the eastern one R0
# (pins west). Receive, prepare, scoring and output logic fill the region
# north and south of them and up to the banks.
set buffers [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    $inst getName
}]]
if {[llength $buffers] != 2} {
    error "floorplan: expected 2 buffers, found [llength $buffers]"
}
set buffer_height 84.0
set buffer_y [expr {($die_height - $buffer_height) / 2}]
set pair_width [expr {2 * $buffer_width + $buffer_gap}]
set buffer_x [expr {$edge_margin + ($west_x - $edge_margin - $pair_width) / 2}]
place_macro -macro_name [lindex $buffers 0] -location [list $buffer_x $buffer_y] -orientation MY
place_macro -macro_name [lindex $buffers 1] \
    -location [list [expr {$buffer_x + $buffer_width + $buffer_gap}] $buffer_y] -orientation R0

# ============================================================================
# Pins
# ============================================================================
lassign $stream_pin_span from to
set_io_pin_constraint -pin_names [get_ports {sym_* cw_* clk rst_n}] \
    -region left:[expr {$die_height * $from}]-[expr {$die_height * $to}]
set_io_pin_constraint \
    -pin_names [get_ports {psel penable pwrite paddr* pwdata* prdata* pready pslverr pclk presetn scan_* test_mode}] \
    -region bottom:$edge_margin-[expr {$west_x - $edge_margin}]
