# ----------------------------------------------------------------------------
# eco_reset_stretch.tcl -- reset stretch gate added to the routed top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib corners.tcl]

# The released routed database, timed as its ECO round left it
read_corner_views {ss ff}
read_db $env(ECO_START)
set ::clock_tree_built 1
read_constraints
read_port_budgets
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set gate_name   u_core_reset_stretch
set gate_master AND2x2_ASAP7_75t_R
set gate_net    core_reset_stretch_n

# ============================================================================
# Reset pipeline in the netlist
# ============================================================================
# Loads of a net and of the buffers behind it, as INSTANCE/PIN
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match BUF* $cell]} {
            set sinks [concat $sinks [tree_sinks [[$inst findITerm Y] getNet]]]
        } else {
            # names as the RTL gives them, without the escapes of the database
            lappend sinks [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $sinks
}

set stage  [$block findInst {core_reset_stage_n$_DFF_P_}]
set select [$block findInst u_core_reset_bypass.u_select]
if {$stage eq "NULL" || $select eq "NULL"} {
    error "eco: no reset stage flop or reset bypass in the start database"
}
set stage_inverted [[$stage findITerm QN] getNet]
set port_reset     [[$select findITerm Y] getNet]

set end_pins {}
foreach flop {reset_top_n reset_factor_n reset_bank_n[0] reset_bank_n[1] reset_bank_n[2] reset_bank_n[3]} {
    lappend end_pins "$flop\$_DFF_P_/D"
}
set end_pins [lsort $end_pins]

# The scan flop keeps its QN inverted, so the stage value comes out of an
# inverter on QN. The ECO cuts in behind the one inverter whose buffer tree
# ends at exactly the six end flops.
set inverter ""
foreach iterm [$stage_inverted getITerms] {
    set inst [$iterm getInst]
    if {![string match INV* [[$inst getMaster] getName]]} continue
    set sinks [lsort [tree_sinks [[$inst findITerm Y] getNet]]]
    puts "eco      [$inst getName] on the stage flop's QN reaches: $sinks"
    if {$sinks eq $end_pins} {
        set inverter $inst
    }
}
if {$inverter eq ""} {
    error "eco: no inverter on the stage flop's QN reaches exactly the end flops"
}
set stage_net [[$inverter findITerm Y] getNet]
set loads {}
foreach iterm [$stage_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend loads $iterm
    }
}

# ============================================================================
# Site
# ============================================================================
# The gate goes beside the inverter and the bypass mux, which drive its
# inputs, into a run of abutting fillers exactly its width, so that no other
# start cell moves and no new filler is needed.
set gate_width [[[ord::get_db] findMaster $gate_master] getWidth]
set target_x [expr {([lindex [$inverter getLocation] 0] + [lindex [$select getLocation] 0]) / 2}]
set target_y [expr {([lindex [$inverter getLocation] 1] + [lindex [$select getLocation] 1]) / 2}]
set reach [expr {round(10.0 * $units)}]

set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    if {abs($x - $target_x) > $reach || abs($y - $target_y) > $reach} continue
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
}

set best ""
dict for {y fillers} $rows {
    set fillers [lsort -integer -index 0 $fillers]
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $fillers $first] start width
        set run [list [lindex $fillers $first 2]]
        set end [expr {$start + $width}]
        for {set next [expr {$first + 1}]} {$next < $count && $end - $start < $gate_width} {incr next} {
            lassign [lindex $fillers $next] x width inst
            if {$x != $end} break
            lappend run $inst
            set end [expr {$x + $width}]
        }
        if {$end - $start != $gate_width} continue
        set cost [expr {abs($start + $gate_width / 2 - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $start $y $run]
        }
    }
}
if {$best eq ""} {
    error "eco: no run of fillers [expr {$gate_width / $units}] um wide within 10 um of the reset stage"
}
lassign $best cost gate_x gate_y fillers
set gate_orient [[lindex $fillers 0] getOrient]

# ============================================================================
# Edits
# ============================================================================
global_route -start_incremental

set removed {}
foreach filler $fillers {
    lappend removed [$filler getName]
    odb::dbInst_destroy $filler
}

set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] $gate_name]
set stretched [odb::dbNet_create $block $gate_net]
$stretched setSigType SIGNAL
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $stretched
}
[$gate findITerm A] connect $stage_net
[$gate findITerm B] connect $port_reset
[$gate findITerm Y] connect $stretched
$gate setOrient $gate_orient
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED
global_connect

puts [format "eco      %s (%s) at (%.3f, %.3f) %s, %.1f um from the inverter and mux, in place of %s" \
    $gate_name $gate_master [expr {$gate_x / $units}] [expr {$gate_y / $units}] $gate_orient \
    [expr {$cost / $units}] [join $removed " "]]
puts "eco      $gate_net drives [join [lmap iterm $loads {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] " "]"
check_placement -verbose

# The three nets whose pins changed lose their wires and are routed again
set touched [list $stage_net $port_reset $stretched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# ============================================================================
# Routing
# ============================================================================
# Rerouted nets can end in shorts with their untouched neighbours. The nets
# of each marker lose their wires and are routed again, for at most three
# rounds.
lassign [split $signal_layers -] bottom top
set markers $build_dir/11_eco.drc.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $markers

for {set round 1} {$round <= 3} {incr round} {
    set channel [open $markers]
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
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $markers
}
puts "eco      [llength $touched] nets rerouted"

save_stage 11_eco
