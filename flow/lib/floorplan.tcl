# ----------------------------------------------------------------------------
# floorplan.tcl -- outline, macros, pins, taps and power grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $build_dir/synth/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set site_width  0.054
set row_height  0.270

# ============================================================================
# Outline from the synthesized area
# ============================================================================
# Every flop grows to its scan twin after the floorplan, and placement repair
# then adds port buffers and upsizes drivers. The outline is sized for the
# scan netlist grown by the level's measured repair growth, so that the
# placed and repaired cells meet the utilization target. A level may derive
# its outline otherwise.
proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / $::units / $::units}
}

set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set width  [expr {[$master getWidth] / $units + 2 * $macro_halo}]
        set height [expr {[$master getHeight] / $units + 2 * $macro_halo}]
        set macro_area [expr {$macro_area + $width * $height}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.)$} [$master getName] -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}

if {[info exists outline_script]} {
    source [file join $flow_dir $level $outline_script]
} else {
    set core_area   [expr {($cell_area + $scan_area) * $repair_growth / $utilization + $macro_area}]
    set core_height [expr {sqrt($core_area / $aspect_ratio)}]
    if {[info exists core_height_goal]} {
        set core_height $core_height_goal
    }
    if {[info exists min_core_height] && $core_height < $min_core_height} {
        set core_height $min_core_height
    }
    set core_height [expr {ceil($core_height / $row_height) * $row_height}]
    set core_width  [expr {$core_area / $core_height}]
    if {[info exists min_core_width] && $core_width < $min_core_width} {
        set core_width $min_core_width
    }
    set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
    set die_width   [expr {$core_width + 2 * $core_margin}]
    set die_height  [expr {$core_height + 2 * $core_margin}]
}

# A speed grade keeps the released outline, which it reads from the released
# layout's DEF, so that the grade drops into the same placements.
if {[info exists env(KEEP_OUTLINE_DEF)] && $env(KEEP_OUTLINE_DEF) ne ""} {
    set channel [open $env(KEEP_OUTLINE_DEF)]
    set released [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $released -> def_units] ||
        ![regexp {DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $released -> die_x die_y]} {
        error "floorplan: no units or die area in $env(KEEP_OUTLINE_DEF)"
    }
    set die_width   [expr {double($die_x) / $def_units}]
    set die_height  [expr {double($die_y) / $def_units}]
    set core_width  [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    puts "outline  kept from $env(KEEP_OUTLINE_DEF)"
}
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$core_margin + $core_width}]
set core_y1     [expr {$core_margin + $core_height}]

puts [format "outline  %.2f x %.2f um core, %.2f x %.2f um die" \
    $core_width $core_height $die_width $die_height]
puts [format "area     cells %.1f um2, scan growth %.1f um2, macros with halo %.1f um2" \
    $cell_area $scan_area $macro_area]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit_dir/openRoad/make_tracks.tcl

# ============================================================================
# Macros and pins of the level
# ============================================================================
source [file join $flow_dir $level floorplan.tcl]

# ============================================================================
# Macro halos
# ============================================================================
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $units)}]
    if {[info exists partition_orientations] &&
        [dict exists $partition_orientations [$inst getName]]} {
        set halo [expr {round($partition_halo * $units)}]
    }
    set blockage [odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Taps
# ============================================================================
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R

# ============================================================================
# Power grid
# ============================================================================
source [file join $flow_dir $level grid.tcl]

# ============================================================================
# Pins
# ============================================================================
set_routing_layers -signal $signal_layers

# A speed grade places every signal pin where the released layout has it.
# The pin placer would follow the grade's own netlist and move them.
proc place_released_pins {def_file} {
    set channel [open $def_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set units 0
    set in_pins 0
    set placed 0
    set supplies 0
    foreach line $lines {
        if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
            continue
        }
        if {[regexp {^PINS } $line]} {
            set in_pins 1
            continue
        }
        if {!$in_pins} {
            continue
        }
        if {[regexp {^END PINS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
            set special [string match "*+ SPECIAL*" $line]
            incr supplies $special
            set layer ""
            continue
        }
        if {$special} {
            continue
        }
        if {[regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line \
                 -> layer x1 y1 x2 y2]} {
            continue
        }
        if {[regexp {\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $line -> status x y orient]} {
            if {$layer eq "" || $orient ne "N" || $units == 0} {
                error "floorplan: pin $pin of $def_file has no single shape in orientation N"
            }
            set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}]]
            set size   [list [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
            place_pin -pin_name [string map {\\ ""} $pin] -layer $layer -location $centre -pin_size $size \
                -placed_status
            incr placed
        }
    }
    set ports [llength [get_ports *]]
    if {$placed + $supplies != $ports} {
        error "floorplan: $placed signal and $supplies supply pins in $def_file for $ports ports"
    }
    puts "pins     $placed placed as in $def_file"
    return $placed
}

if {[info exists env(KEEP_OUTLINE_DEF)] && $env(KEEP_OUTLINE_DEF) ne ""} {
    place_released_pins $env(KEEP_OUTLINE_DEF)
} else {
    place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v
}

save_stage 1_floorplan
report_stage 1_floorplan
