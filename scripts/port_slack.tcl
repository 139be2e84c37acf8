# ----------------------------------------------------------------------------
# port_slack.tcl -- slack of every port of a routed partition alone
# ----------------------------------------------------------------------------

source flow/lib/corners.tcl

set corner $env(PORT_CORNER)
set mode   $env(PORT_MODE)
set output $env(PORT_CSV)
set check  [expr {$corner eq "ss" ? "max" : "min"}]
set sdc    [file join $sdc_dir $level.$mode.sdc]

foreach path [list $build_dir/final.odb $build_dir/final.spef $sdc] {
    if {![file exists $path]} {
        puts "FAIL  port slack: no $path"
        exit 1
    }
}

# ============================================================================
# Routed level in one mode and corner
# ============================================================================
read_corner_views $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Worst path through each port
# ============================================================================
set channel [open $output w]
puts $channel "level,port,direction,mode,corner,check,slack_ps"
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$port eq "clk" || ($bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND})} {
        continue
    }
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $check -group_path_count 1]
    } else {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $check -group_path_count 1]
    }
    set slack ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack ne ""} {
        incr timed
        set slack [format %.1f $slack]
    }
    puts $channel [join [list $level $port $direction $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack] ,]
}
close $channel

if {$timed == 0} {
    puts "FAIL  port slack: no port of $level is timed in $mode at $corner"
    exit 1
}
puts "port slack: $level in $mode at $corner, $timed ports timed, $output"
