# ----------------------------------------------------------------------------
# ci_checks.tcl -- constraints, macros and supplies of a placed level
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage $env(CHECK_STAGE)
set database [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : "$build_dir/$stage.odb"}]
set sdc      [expr {[info exists env(CHECK_SDC)] ? $env(CHECK_SDC) : ""}]
read_views
read_db $database

set block  [ord::get_db_block]
set units  [expr {double([$block getDbUnitsPerMicron])}]
set faults 0

proc fault {text} {
    puts "fault    $text"
    incr ::faults
}

# ============================================================================
# Constraints that match nothing
# ============================================================================
# Every query of the SDC is run once more, and an empty result is a fault.
rename get_ports  sdc_get_ports
rename get_pins   sdc_get_pins
rename get_cells  sdc_get_cells
rename get_nets   sdc_get_nets
rename get_clocks sdc_get_clocks
foreach kind {ports pins cells nets clocks} {
    proc get_$kind {args} [string map [list KIND $kind] {
        set found [sdc_get_KIND {*}$args]
        if {[llength $found] == 0} {
            fault "constraint matches no KIND: [lindex $args end]"
        }
        return $found
    }]
}
read_constraints $sdc
foreach kind {ports pins cells nets clocks} {
    rename get_$kind {}
    rename sdc_get_$kind get_$kind
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================
set report [file rootname $database].check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set text [read $channel]
close $channel
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $text -> verb count]} {
    fault "$count unconstrained endpoints, listed in $report"
}

# ============================================================================
# Macros
# ============================================================================
# Each must be fixed in the core, on the manufacturing grid, in an allowed
# orientation and apart from the other macros.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    set allowed $macro_orientations
    if {[info exists partition_orientations] && [dict exists $partition_orientations $name]} {
        set allowed [dict get $partition_orientations $name]
    }
    if {[$inst getOrient] ni $allowed} {
        fault "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fault "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ============================================================================
# Supplies
# ============================================================================
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# The grid's own shapes are checked where cells stand on rows: at the
# floorplan, before any are placed, and after legal placement.
if {$stage in {1_floorplan 5_dplace}} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fault "grid of $net: $message"
        }
    }
}

if {$faults} {
    error "ci_checks: $faults faults in $level $stage"
}
puts "ci       $level $stage: constraints, endpoints, macros and supplies clean"
