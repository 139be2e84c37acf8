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
    lappend inputs {*}$netlists $env(FLAT_SPEF_asd_top) $env(FLAT_SPEF_asd_bank) $env(FLAT_SPEF_asd_factor) \
        $env(PARENT_SPEF)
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
# Read under the instance alone, the top's port nets lose their wires,
# which took 11 ps off the root of the clk tree at SS. They are read again
# as the parent's nets, written by scripts/parent_spef.py.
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
    read_spef $env(PARENT_SPEF)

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

proc worst_path {port direction} {
    set pin [get_pins -quiet "$::instance/$port"]
    if {$pin eq ""} {
        fail "no pin $::instance/$port"
    }
    if {$::side eq "view" && $direction eq "input"} {
        set paths [find_timing_paths -to $pin -path_delay $::delay -group_path_count 1]
    } else {
        set paths [find_timing_paths -through $pin -path_delay $::delay -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Clock arrival at a register of the block, early or late as the path takes
# it. Path objects give no clock pin arrival, so it is read from the clock
# path of a path that the register starts.
proc clock_arrival {clock_pin delay} {
    set json [file rootname $::out_csv].clock.json
    file delete -force $json
    report_checks -from $clock_pin -path_delay $delay -format json -digits 4 > $json
    if {![file exists $json]} {
        return ""
    }
    set channel [open $json]
    set text [read $channel]
    close $channel
    if {![regexp {"source_clock_path": \[(.*?)"source_path"} $text -> clock_path]} {
        return ""
    }
    set pins [regexp -all -inline {"pin": "([^"]*)"} $clock_path]
    set arrivals [regexp -all -inline {"arrival": ([-+0-9.eE]+)} $clock_path]
    if {[lindex $pins end] ne [get_full_name $clock_pin] || [llength $arrivals] < 2} {
        return ""
    }
    return [expr {[lindex $arrivals end] * 1e12}]
}

# Block-internal share of a flat path: data delay between the block's pin
# and the other end, and the block's clock arrival at its own register
proc inside_share {path direction} {
    set points [get_property $path points]
    set first [lindex $points 0]
    set last  [lindex $points end]
    set border ""
    foreach point $points {
        set inside [string match "$::instance/*" [get_full_name [get_property $point pin]]]
        if {$direction eq "input" && !$inside} {
            set border [get_property $point arrival]
        } elseif {$direction eq "output" && !$inside && $border eq ""} {
            set border [get_property $point arrival]
        }
    }
    if {$border eq ""} {
        return [list "" ""]
    }
    set other [expr {$::delay eq "max" ? "min" : "max"}]
    if {$direction eq "input"} {
        set data [expr {[get_property $last arrival] - $border}]
        set clock_pin [get_property $path endpoint_clock_pin]
        set clock [expr {$clock_pin eq "" || $clock_pin eq "NULL" ? "" : [clock_arrival $clock_pin $other]}]
    } else {
        set start [get_property $first arrival]
        set register [get_cells -quiet -of_objects [get_property $path startpoint]]
        set clock_pin [expr {$register eq "" ? "" : [get_pins -quiet [get_full_name $register]/CLK]}]
        set clock [expr {$clock_pin eq "" ? "" : [clock_arrival $clock_pin $::delay]}]
        set data [expr {$border - ($clock eq "" ? $start : $clock)}]
    }
    return [list [format %.1f $data] [expr {$clock eq "" ? "" : [format %.1f $clock]}]]
}

# Rows are made before the hook below, which changes the timing and so
# drops the paths found so far
set rows {}
set timed 0
set untimed {}
foreach row $table {
    lassign $row port direction clock
    set worst [worst_path $port $direction]
    if {$worst eq ""} {
        lappend untimed $port
        lappend rows [list $port $direction $clock $side $corner $check "" "" "" "" ""]
        continue
    }
    incr timed
    set found [list [format %.1f [get_property $worst slack]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    set share [list "" ""]
    if {$side eq "flat"} {
        set share [inside_share $worst $direction]
    }
    lappend rows [list $port $direction $clock $side $corner $check {*}$found {*}$share]
}

# Flat paths again with the inputs of a gate timed one by one, as each port
# of a view was characterized alone
set apart {}
if {$side eq "flat"} {
    set hook $env(PARENT_APART_HOOK)
    if {![file exists $hook]} {
        fail "no $hook"
    }
    source $hook
    foreach row $table {
        lassign $row port direction clock
        set path [worst_path $port $direction]
        dict set apart $port [expr {$path eq "" ? "" : [format %.1f [get_property $path slack]]}]
    }
}

set csv [open $out_csv w]
puts $csv "port,direction,clock,side,corner,check,slack_ps,startpoint,endpoint,data_ps,clock_ps,apart_slack_ps"
foreach row $rows {
    set port [lindex $row 0]
    puts $csv [join [linsert $row end [expr {$side eq "flat" ? [dict get $apart $port] : ""}]] ,]
}
close $csv

puts "parent timing $session: [llength $table] port bits, $timed timed, [llength $untimed] without a $check path[expr {[llength $untimed] ? " ([join [lrange $untimed 0 9] {, }])" : ""}]"
puts "PASS  parent timing $session: $out_csv"
