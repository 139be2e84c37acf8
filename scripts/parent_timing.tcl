# ----------------------------------------------------------------------------
# parent_timing.tcl -- port slacks of asd_top inside a small parent
# ----------------------------------------------------------------------------

set side     $env(PARENT_SIDE)
set corner   $env(PARENT_CORNER)
set out_csv  $env(PARENT_CSV)
set ports    $env(PARENT_PORTS)
set sdc      $env(PARENT_SDC)
set instance u_decoder
set session  $side.$corner

proc fail {text} {
    puts "FAIL  parent timing $::session: $text"
    exit 1
}

switch -- $corner {
    ss { set check setup; set delay max }
    ff { set check hold;  set delay min }
    default { fail "unknown corner '$corner'" }
}
set upper [string toupper $corner]

set inputs [list $env(PARENT_NETLIST) $sdc $ports]
if {$side eq "view"} {
    lappend inputs $env(VIEW_LEF) $env(VIEW_LIB)
} elseif {$side eq "flat"} {
    set netlists $env(FLAT_NETLISTS)
    lappend inputs {*}$netlists $env(FLAT_SPEF_asd_top) $env(FLAT_SPEF_asd_bank) $env(FLAT_SPEF_asd_factor)
} else {
    fail "unknown side '$side'"
}
foreach path $inputs {
    if {![file exists $path]} {
        fail "no $path"
    }
}

# ============================================================================
# Design
# ============================================================================
# One corner a session, as the views were written. The flat side links as
# scripts/flat_timing.tcl does, from the Liberty alone. The memories have a
# typical view only, at every corner.
foreach lib $env(LIBS_$upper) {
    read_liberty $lib
}
if {$side eq "view"} {
    read_lef $env(TECH_LEF)
    foreach lef [concat $env(CELL_LEFS) $env(VIEW_LEF)] {
        read_lef $lef
    }
    read_liberty $env(VIEW_LIB)
    read_verilog $env(PARENT_NETLIST)
} else {
    foreach lib $env(MACRO_LIBS) {
        read_liberty $lib
    }
    foreach netlist $netlists {
        read_verilog $netlist
    }
    read_verilog $env(PARENT_NETLIST)
}
link_design asd_parent

set block [get_cells $instance]
if {[llength $block] != 1 || [get_property $block ref_name] ne "asd_top"} {
    fail "no asd_top instance $instance"
}

# Leaf loads of a net, followed down through the block's ports. A port
# whose inside net is not found counts as loaded.
proc leaf_loads {net {depth 0}} {
    set count 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![get_property $load is_hierarchical]} {
            incr count
        } elseif {$depth > 4} {
            incr count
        } else {
            set inside [get_nets -quiet [get_full_name $load]]
            incr count [expr {$inside eq "" ? 1 : [leaf_loads $inside [expr {$depth + 1}]]}]
        }
    }
    return $count
}

# The parent's own nets are ideal on both sides. In the flat design the
# top's SPEF comes in under the instance, and each partition's under its own.
if {$side eq "flat"} {
    read_spef -path $instance $env(FLAT_SPEF_asd_top)
    set banks [lsort [lmap cell [get_cells $instance/* -filter "ref_name == asd_bank"] {get_full_name $cell}]]
    set factors [lmap cell [get_cells $instance/* -filter "ref_name == asd_factor"] {get_full_name $cell}]
    if {$banks ne [lmap n {0 1 2 3} {string cat $instance/u_bank $n}] || $factors ne "$instance/u_factor"} {
        fail "partitions found: banks '$banks', factor '$factors'"
    }
    foreach bank $banks {
        read_spef -path $bank $env(FLAT_SPEF_asd_bank)
    }
    read_spef -path $instance/u_factor $env(FLAT_SPEF_asd_factor)

    # Drivers without parasitics are allowed where their net has no load,
    # and on the parent's seed net, which is ideal on both sides
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set listed 0
    set loaded {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        incr listed
        set pin [get_pins -quiet $name]
        if {$pin eq "" && [get_ports -quiet $name] ne ""} {
            set pin [sta::get_port_pin [get_ports $name]]
        }
        if {$pin eq ""} {
            fail "unparsed line of report_parasitic_annotation: '$line'"
        }
        set net [get_property $pin net]
        if {$name eq "seed" || $net eq "" || $net eq "NULL"} {
            continue
        }
        if {[leaf_loads $net]} {
            lappend loaded $name
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $text -> found]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]
            || $found + $partial != $listed} {
        fail "report_parasitic_annotation not understood"
    }
    if {[llength $loaded]} {
        fail "[llength $loaded] loaded drivers without parasitics ([join [lrange $loaded 0 7] {, }])"
    }
    puts "parent timing $session: $listed drivers without parasitics, none loaded but the seed net"
}

set ::clock_tree_built 1
read_sdc $sdc

# ============================================================================
# Port paths
# ============================================================================
# An input's path ends at the view's own check, so it is found with -to there
# and -through on the flat side's hierarchical pin.
set channel [open $ports]
set table [split [string trim [read $channel]] \n]
close $channel

set csv [open $out_csv w]
puts $csv "port,direction,clock,side,corner,check,slack_ps,startpoint,endpoint"
set timed 0
set untimed {}
foreach row $table {
    lassign $row port direction clock
    set pin [get_pins -quiet "$instance/$port"]
    if {$pin eq ""} {
        close $csv
        fail "no pin $instance/$port"
    }
    if {$side eq "view" && $direction eq "input"} {
        set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    } else {
        set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        lappend untimed $port
        puts $csv [join [list $port $direction $clock $side $corner $check "" "" ""] ,]
        continue
    }
    incr timed
    puts $csv [join [list $port $direction $clock $side $corner $check \
        [format %.1f [get_property $worst slack]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] ,]
}
close $csv

puts "parent timing $session: [llength $table] port bits, $timed timed, [llength $untimed] without a $check path[expr {[llength $untimed] ? " ([join [lrange $untimed 0 9] {, }])" : ""}]"
puts "PASS  parent timing $session: $out_csv"
