# ----------------------------------------------------------------------------
# scan_swap.tcl -- every functional flop becomes its scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Swap
# ============================================================================
# DFFHQNxN and SDFHxN both have CLK, D and QN only, so the swap keeps
# polarity. The twin has more pins, which the database refuses to swap in
# place, so each flop is made anew under its name, wires and location.
# Synchronizer stages (first_stage, second_stage of asd_sync) stay plain and
# out of the chains.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.)$} $name -> drive flavour]} continue
    if {[regexp {(first|second)_stage} [$inst getName]]} {
        incr kept
        continue
    }
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for $name"
    }
    set inst_name [$inst getName]
    set location  [$inst getLocation]
    set orient    [$inst getOrient]
    set group     [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    $scan_flop setLocation {*}$location
    $scan_flop setOrient $orient
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}
puts "scan     $swapped flops swapped, $kept synchronizer flops kept"

# No flop without a twin may be left
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name] && ![regexp {(first|second)_stage} [$inst getName]]} {
        error "scan_swap: [$inst getName] ($name) has no scan twin"
    }
}

global_connect
save_stage 2_scan
# Cells are not placed yet, so the stage reports no timing
report_stage 2_scan 0
