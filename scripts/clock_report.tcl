# ----------------------------------------------------------------------------
# clock_report.tcl -- clock arrival and skew at port and spine registers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib corners.tcl]

set corner  [string tolower $env(CLOCK_CORNER)]
set out_dir $env(CLOCK_DIR)
set db_file [expr {[info exists env(CLOCK_DB)]   ? $env(CLOCK_DB)   : "$build_dir/final.odb"}]
set spef    [expr {[info exists env(CLOCK_SPEF)] ? $env(CLOCK_SPEF) : "$build_dir/final.spef"}]
set sdc     [expr {[info exists env(CLOCK_SDC)]  ? $env(CLOCK_SDC)  : [file join $sdc_dir $level.sdc]}]
set label   "clock report $level [string toupper $corner]"

file mkdir $out_dir
foreach path [list $db_file $spef $sdc] {
    if {![file exists $path]} {
        puts "FAIL  $label: no $path"
        exit 1
    }
}
if {$corner ni {ss ff}} {
    puts "FAIL  $label: corner $corner is neither ss nor ff"
    exit 1
}

# ============================================================================
# Groups of each level
# ============================================================================
# Port groups by name. Every port must fall in a group or among the ports
# left out, so that a new port cannot slip past the report.
set port_groups [dict get {
    asd_bank   {xo_ {xo_*} xi_ {xi_*}}
    asd_factor {poly_ {poly_*} cand_ {cand_*}}
    asd_top    {sym_ {sym_*} cw_ {cw_*} APB {psel penable pwrite paddr* pwdata* prdata* pready pslverr}}
} $level]
set left_out_ports {clk pclk rst_n presetn scan_en test_mode scan_in* scan_out* VDD VSS}
set level_clocks   [dict get {asd_bank {clk} asd_factor {clk} asd_top {clk pclk}} $level]

# The spine's exchange registers live in the pivot unit of the controller
set spine_pattern  {u_interp_ctrl.u_pivot.*}
set partitions     {asd_bank asd_factor}

# ============================================================================
# Design, one corner
# ============================================================================
# One corner per session: with SS and FF loaded together, the fast corner
# takes slow delays on parts of the tree.
read_corner_views [list $corner]
read_db $db_file
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $spef

set faults {}

# ============================================================================
# Registers and their arrivals
# ============================================================================
# A register's arrival is midway between its early and late rising edge,
# which takes out the OCV derates and is the point that the SDC's port
# delays count from. Memories, partitions and clock gates are not
# registers here.
proc is_register {cell} {
    expr {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]
          && ![get_property $cell is_memory] && ![get_property $cell is_macro]}
}

proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e9 || abs($late) > 1e9} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

set register_clock {}
set register_pin {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_register $cell]} {
        set name [get_full_name $cell]
        dict set register_pin $name $pin
        dict set register_clock $name ""
    }
}
foreach clock $level_clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        lappend faults "clock $clock is not defined by $sdc"
        continue
    }
    foreach cell [all_registers -rise_clock $clock -edge_triggered] {
        set name [get_full_name $cell]
        if {[dict exists $register_clock $name]} {
            dict set register_clock $name $clock
        }
    }
    set falling 0
    foreach cell [all_registers -fall_clock $clock -edge_triggered] {
        if {[is_register $cell]} {
            incr falling
        }
    }
    if {$falling} {
        lappend faults "$falling registers on the falling edge of $clock, which this report does not read"
    }
}

set arrival {}
set unclocked {}
dict for {name pin} $register_pin {
    set time [clock_arrival $pin]
    if {$time eq "" || [dict get $register_clock $name] eq ""} {
        lappend unclocked $name
    } else {
        dict set arrival $name $time
    }
}

# ============================================================================
# Port registers
# ============================================================================
set grouped {}
foreach {group patterns} $port_groups {
    foreach port [get_ports -quiet $patterns] {
        dict set grouped [get_full_name $port] $group
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $grouped $name]} continue
    set known 0
    foreach pattern $left_out_ports {
        if {[string match $pattern $name]} {
            set known 1
        }
    }
    if {!$known} {
        lappend faults "port $name is in no group"
    }
}

# Registers that an input reaches, or that reach an output, through logic
# alone. Memory and partition pins on these paths are counted apart.
set group_registers {}
set group_macros {}
foreach {group patterns} $port_groups {
    dict set group_registers $group {}
    dict set group_macros $group 0
    set ports [get_ports -quiet $patterns]
    set inputs  [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
    set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
    set pins {}
    if {[llength $inputs]} {
        lappend pins {*}[get_fanout -from $inputs -endpoints_only]
    }
    if {[llength $outputs]} {
        lappend pins {*}[get_fanin -to $outputs -startpoints_only]
    }
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $register_pin $name]} {
            dict set found $name 1
        } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]
                  || [get_property $cell ref_name] in $partitions} {
            dict incr group_macros $group
        }
    }
    dict set group_registers $group [dict keys $found]
}

# ============================================================================
# Spine registers and partition clock pins
# ============================================================================
set spine_registers {}
set partition_pins {}
if {$level eq "asd_top"} {
    foreach cell [get_cells -quiet $spine_pattern] {
        set name [get_full_name $cell]
        if {[dict exists $register_pin $name]} {
            lappend spine_registers $name
        }
    }
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] in $partitions} {
            lappend partition_pins [get_full_name $cell]/clk
        }
    }
}

# ============================================================================
# Table
# ============================================================================
set rows {}
set port_skew {}

# times is a dict of name and arrival
proc add_row {clock section times} {
    global rows
    set count [dict size $times]
    if {$count == 0} {
        lappend rows [list $clock $section 0]
        return ""
    }
    set ranked [lsort -real -stride 2 -index 1 $times]
    lassign [lrange $ranked 0 1] first low
    lassign [lrange $ranked end-1 end] last high
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / $count}]
    lappend rows [list $clock $section $count $low $mean $high [expr {$high - $low}] $first $last]
    return [expr {$high - $low}]
}

proc times_on {clock names} {
    global register_clock arrival
    set times {}
    foreach name $names {
        if {[dict get $register_clock $name] eq $clock && [dict exists $arrival $name]} {
            dict set times $name [dict get $arrival $name]
        }
    }
    return $times
}

foreach clock $level_clocks {
    set all_ports {}
    foreach {group patterns} $port_groups {
        set times [times_on $clock [dict get $group_registers $group]]
        if {[dict size $times]} {
            add_row $clock "$group port registers" $times
        }
        lappend all_ports {*}[dict get $group_registers $group]
    }
    set times [times_on $clock [lsort -unique $all_ports]]
    if {[dict size $times]} {
        dict set port_skew $clock [add_row $clock "all port registers" $times]
    }
    if {$level eq "asd_top" && $clock eq "clk"} {
        if {[add_row $clock "spine registers" [times_on $clock $spine_registers]] eq ""} {
            lappend faults "no spine register with a clock arrival under $spine_pattern"
        }
        set times {}
        foreach pin $partition_pins {
            set time [clock_arrival [get_pins $pin]]
            if {$time eq ""} {
                lappend faults "partition pin $pin has no clock arrival"
            } else {
                dict set times $pin $time
            }
        }
        if {[add_row $clock "partition clk pins" $times] eq ""} {
            lappend faults "no partition clk pin with a clock arrival"
        }
    }
    if {[add_row $clock "all registers" [times_on $clock [dict keys $arrival]]] eq ""} {
        lappend faults "no register with a clock arrival on $clock"
    }
}

# Sections that could not be computed
foreach {group patterns} $port_groups {
    set names [dict get $group_registers $group]
    set timed [lmap name $names {expr {[dict exists $arrival $name] ? $name : [continue]}}]
    if {[llength $timed] == 0} {
        lappend faults "no $group port register with a clock arrival"
    }
}
if {[llength $unclocked]} {
    lappend faults "[llength $unclocked] registers without a clock arrival, first [lindex [lsort $unclocked] 0]"
}

# ============================================================================
# Bank port registers against their spine registers
# ============================================================================
# The mean arrival at each bank placement's port registers must lie within
# 25 ps of the mean at the top registers that exchange with it: those that
# its xo_ pins reach and those that reach its xi_ pins through logic alone.
# The bank side comes from the flat session of the same corner. The top's
# arrival at the clk pin plus the bank's own mean from its report missed the
# flat figure at SS by about 10 ps with the drive that the bank's SDC puts on
# clk, and by about 19 ps without it. The flat top registers must match this
# session's to 0.5 ps, or the flat figures belong to another layout.
set exchange_limit 25.0
set exchange {}
if {$level eq "asd_top"} {
    set flat_dir   [expr {[info exists env(CLOCK_FLAT_DIR)] ? $env(CLOCK_FLAT_DIR) : "build/checks/flat"}]
    set flat_table $flat_dir/func.$corner.clock_arrival.csv
    set flat {}
    set flat_usable [file exists $flat_table]
    if {$flat_usable} {
        set channel [open $flat_table]
        foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
            lassign [split $line ,] group mode table_corner count mean
            if {$table_corner eq $corner && [string is double -strict $mean]} {
                dict set flat $group [list $count $mean]
            }
        }
        close $channel
    } else {
        lappend faults "no flat clock arrivals $flat_table"
    }

    set top_times [times_on clk [dict keys $arrival]]
    set top_mean  [expr {[dict size $top_times] ? [tcl::mathop::+ {*}[dict values $top_times]] / [dict size $top_times] : 0}]
    if {[dict exists $flat top_registers]} {
        lassign [dict get $flat top_registers] count mean
        if {$count != [dict size $top_times] || abs($mean - $top_mean) > 0.5} {
            lappend faults [format "flat top registers %d at %.1f ps against %d at %.1f ps here, %s is of another layout" \
                $count $mean [dict size $top_times] $top_mean $flat_table]
            set flat_usable 0
        }
    } elseif {$flat_usable} {
        lappend faults "$flat_table has no top_registers row"
        set flat_usable 0
    }

    set banks [lsort [lmap cell [get_cells *] {
        expr {[get_property $cell ref_name] eq "asd_bank" ? [get_full_name $cell] : [continue]}
    }]]
    if {[llength $banks] == 0} {
        lappend faults "no asd_bank placement"
    }
    foreach bank $banks {
        set pins {}
        set outputs [get_pins -quiet $bank/xo_*]
        set inputs  [get_pins -quiet $bank/xi_*]
        if {[llength $outputs]} {
            lappend pins {*}[get_fanout -from $outputs -endpoints_only]
        }
        if {[llength $inputs]} {
            lappend pins {*}[get_fanin -to $inputs -startpoints_only]
        }
        set found {}
        foreach pin $pins {
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $register_pin $name]} {
                dict set found $name 1
            }
        }
        set times [times_on clk [dict keys $found]]
        set pin_arrival [clock_arrival [get_pins $bank/clk]]
        if {[dict size $times] == 0} {
            lappend faults "no top register with a clock arrival exchanges with $bank"
            continue
        }
        if {!$flat_usable} {
            continue
        }
        if {![dict exists $flat $bank]} {
            lappend faults "$flat_table has no row for $bank"
            continue
        }
        lassign [dict get $flat $bank] port_count port_mean
        set spine_mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
        dict set exchange $bank [list $pin_arrival $port_count $port_mean [dict size $times] $spine_mean \
            [expr {$port_mean - $spine_mean}]]
    }
}

set misses {}
dict for {bank figures} $exchange {
    lassign $figures pin_arrival port_count port_mean count spine_mean difference
    if {abs($difference) > $exchange_limit} {
        lappend misses [format "%s port registers at %.1f ps against %.1f ps at its %d spine registers, %+.1f ps, over %.0f ps" \
            $bank $port_mean $spine_mean $count $difference $exchange_limit]
    }
}

set report $out_dir/${level}_$corner.rpt
set channel [open $report w]
puts $channel "$label"
puts $channel [format "database %s of %s, parasitics %s, constraints %s after clock_tree_built" $db_file \
    [clock format [file mtime $db_file] -format "%Y-%m-%d %H:%M:%S" -gmt 1] $spef $sdc]
puts $channel "arrival is the rising edge at the clock pin, midway between early and late, in ps"
puts $channel ""
puts $channel [format "%-6s %-24s %9s %9s %9s %9s %9s" clock section count min mean max skew]
foreach row $rows {
    lassign $row clock section count low mean high skew
    if {$count == 0} {
        puts $channel [format "%-6s %-24s %9d %9s %9s %9s %9s" $clock $section 0 - - - -]
    } else {
        puts $channel [format "%-6s %-24s %9d %9.1f %9.1f %9.1f %9.1f" $clock $section $count $low $mean $high $skew]
    }
}

puts $channel ""
puts $channel "earliest and latest of each row"
foreach row $rows {
    lassign $row clock section count low mean high skew first last
    if {$count} {
        puts $channel [format "%-6s %-24s %9.1f %s" $clock $section $low $first]
        puts $channel [format "%-6s %-24s %9.1f %s" $clock $section $high $last]
    }
}

puts $channel ""
foreach {group patterns} $port_groups {
    puts $channel [format "%-6s memory or partition pins on port paths, not in the rows: %d" \
        $group [dict get $group_macros $group]]
}
puts $channel "port skew is not judged here: the locked limits give no port skew limit, and sign-off's clocks check applies its own"
if {$level eq "asd_top"} {
    puts $channel ""
    puts $channel [format "bank port registers against the spine registers that exchange with each placement, limit %.0f ps" \
        $exchange_limit]
    puts $channel "port registers measured flat, $flat_table"
    puts $channel [format "%-9s %9s %9s %9s %9s %9s %11s" placement "clk pin" ports "port mean" spine "spine mean" difference]
    dict for {bank figures} $exchange {
        lassign $figures pin_arrival port_count port_mean count spine_mean difference
        puts $channel [format "%-9s %9s %9d %9.1f %9d %9.1f %+11.1f" $bank \
            [expr {$pin_arrival eq "" ? "-" : [format %.1f $pin_arrival]}] $port_count $port_mean $count $spine_mean $difference]
    }
}
foreach miss $misses {
    puts $channel "miss: $miss"
}
foreach fault $faults {
    puts $channel "fault: $fault"
}
close $channel

# ============================================================================
# Summary
# ============================================================================
set parts {}
dict for {clock skew} $port_skew {
    lappend parts [format "%s port registers skew %.1f ps" $clock $skew]
}
foreach row $rows {
    lassign $row clock section count low mean high skew
    if {$section eq "all registers" && $count} {
        lappend parts [format "%s all registers skew %.1f ps" $clock $skew]
    }
}
if {[dict size $exchange]} {
    puts [format "exchange  %-9s %9s %9s %11s %11s" placement "clk pin" "port mean" "spine mean" difference]
}
dict for {bank figures} $exchange {
    lassign $figures pin_arrival port_count port_mean count spine_mean difference
    puts [format "exchange  %-9s %9s %9.1f %11.1f %+11.1f  %s" $bank \
        [expr {$pin_arrival eq "" ? "-" : [format %.1f $pin_arrival]}] $port_mean $spine_mean $difference \
        [expr {abs($difference) > $exchange_limit ? "over [format %.0f $exchange_limit] ps" : "met"}]]
}
if {[llength $faults] || [llength $misses]} {
    foreach fault $faults {
        puts "fault: $fault"
    }
    foreach miss $misses {
        puts "FAIL  $label: $miss"
    }
    set counts [list "[llength $faults] faults"]
    if {$level eq "asd_top"} {
        set counts [linsert $counts 0 "[llength $misses] placements over [format %.0f $exchange_limit] ps"]
    }
    puts "FAIL  $label: [join $counts {, }], $report"
    exit 1
}
if {$level eq "asd_top"} {
    puts "PASS  $label: every bank placement within [format %.0f $exchange_limit] ps of its spine registers,\
        [join $parts {, }], $report"
} else {
    puts "DONE  $label: [join $parts {, }], not judged against a limit, $report"
}
