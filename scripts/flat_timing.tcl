# ----------------------------------------------------------------------------
# flat_timing.tcl -- flat timing of the top with every partition placement
# ----------------------------------------------------------------------------

set out_dir  $env(FLAT_DIR)
set netlists $env(FLAT_NETLISTS)
set sdc      [expr {[info exists env(FLAT_SDC)] ? $env(FLAT_SDC) : "constraints/asd_top.func.sdc"}]
set banks    {u_bank0 u_bank1 u_bank2 u_bank3}

file mkdir $out_dir
foreach path [concat $netlists [list $sdc]] {
    if {![file exists $path]} {
        puts "FAIL  flat timing: no $path"
        exit 1
    }
}

# ============================================================================
# Netlists and corners
# ============================================================================
# Setup is timed at SS and hold at FF. The memories have a typical view
# only, which serves both corners.
define_corners ss ff
foreach lib [concat $env(LIBS_SS) $env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $env(LIBS_FF) $env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design asd_top
read_sdc $sdc

# ============================================================================
# Parasitics
# ============================================================================
# Each level takes its own SPEF, from extraction or from the placement
# estimate. A level without one is timed with ideal wires.
set sources {}
foreach {path level} {{} asd_top u_bank0 asd_bank u_bank1 asd_bank u_bank2 asd_bank u_bank3 asd_bank
                      u_factor asd_factor} {
    set variable FLAT_SPEF_$level
    if {[info exists env($variable)] && $env($variable) ne "" && [file exists $env($variable)]} {
        if {$path eq ""} {
            read_spef $env($variable)
        } else {
            read_spef -path $path $env($variable)
        }
        dict set sources $level $env($variable)
    } else {
        dict set sources $level ideal
    }
}
set kind [expr {[info exists env(FLAT_PARASITICS)] ? $env(FLAT_PARASITICS) : "unstated"}]
if {[info exists env(FLAT_PROPAGATED)] && $env(FLAT_PROPAGATED)} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks "ideal (no clock tree)"
}
puts "flat timing: mode func from $sdc, setup at SS, hold at FF, clocks $clocks"
puts "flat timing: parasitics $kind"
dict for {level source} $sources {
    puts [format "flat timing:   %-10s %s" $level $source]
}

# ============================================================================
# Worst flat paths
# ============================================================================
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock -fields {slew cap fanout} \
    > $out_dir/flat_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock -fields {slew cap fanout} \
    > $out_dir/flat_hold.rpt

proc worst_slack {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set worst_setup [worst_slack [find_timing_paths -path_delay max -corner ss -group_path_count 1]]
set worst_hold  [worst_slack [find_timing_paths -path_delay min -corner ff -group_path_count 1]]
if {$worst_setup eq "" || $worst_hold eq ""} {
    puts "FAIL  flat timing: no timed path found"
    exit 1
}
puts [format "flat timing: worst setup %.1f ps (SS), worst hold %.1f ps (FF)" $worst_setup $worst_hold]

# ============================================================================
# Bank ports in every placement
# ============================================================================
# For each port, the worst path through it at each corner, and the time that
# the setup path spends inside the bank: from the launch edge to its last
# pin in the bank for an output, from its first pin in the bank to the
# capture for an input.
# Path points are read by their own methods, in seconds, because the
# property query refuses some of them.
proc inside_delay {path prefix output} {
    set first ""
    set last ""
    foreach point [get_property $path points] {
        set name [get_full_name [$point pin]]
        if {[string first $prefix $name] == 0} {
            set arrival [expr {[$point arrival] * 1e12}]
            if {$first eq ""} {
                set first $arrival
            }
            set last $arrival
        }
    }
    if {$first eq ""} {
        return ""
    }
    set delay [expr {$output ? $last : [get_property $path arrival] - $first}]
    return [expr {abs($delay) < 0.05 ? 0.0 : $delay}]
}

set csv [open $out_dir/bank_ports.csv w]
puts $csv "instance,port,direction,setup_slack_ps,hold_slack_ps,bank_delay_ps"
set summary {}
foreach bank $banks {
    set untimed 0
    set negative 0
    set bank_setup ""
    set bank_hold ""
    foreach pin [lsort -dictionary [lmap pin [get_pins $bank/*] {get_full_name $pin}]] {
        set port [string range $pin [string length $bank/] end]
        if {$port eq "clk"} {
            continue
        }
        set direction [get_property [get_pins $pin] direction]
        set setup_paths [find_timing_paths -through [get_pins $pin] -path_delay max -corner ss -group_path_count 1]
        set hold_paths  [find_timing_paths -through [get_pins $pin] -path_delay min -corner ff -group_path_count 1]
        set setup [worst_slack $setup_paths]
        set hold  [worst_slack $hold_paths]
        set inside ""
        foreach path $setup_paths {
            if {[get_property $path slack] == $setup} {
                set inside [inside_delay $path $bank/ [expr {$direction eq "output"}]]
            }
        }
        if {$setup eq "" && $hold eq ""} {
            incr untimed
        }
        if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} {
            incr negative
        }
        if {$setup ne "" && ($bank_setup eq "" || $setup < $bank_setup)} {
            set bank_setup $setup
        }
        if {$hold ne "" && ($bank_hold eq "" || $hold < $bank_hold)} {
            set bank_hold $hold
        }
        puts $csv [join [list $bank $port $direction \
            [expr {$setup eq "" ? "" : [format %.1f $setup]}] \
            [expr {$hold eq "" ? "" : [format %.1f $hold]}] \
            [expr {$inside eq "" ? "" : [format %.1f $inside]}]] ,]
    }
    puts [format "flat timing: %s ports worst setup %s ps, worst hold %s ps, %d negative, %d untimed in func" \
        $bank [expr {$bank_setup eq "" ? "none" : [format %.1f $bank_setup]}] \
        [expr {$bank_hold eq "" ? "none" : [format %.1f $bank_hold]}] $negative $untimed]
    dict set summary $bank $negative
}
close $csv

# ============================================================================
# Verdict
# ============================================================================
set negative_ports [tcl::mathop::+ {*}[dict values $summary]]
set verdict [expr {$worst_setup >= 0 && $worst_hold >= 0 && $negative_ports == 0 ? "PASS" : "FAIL"}]
puts [format "%s  flat timing: worst setup %.1f ps, worst hold %.1f ps, %d bank ports negative over four placements, %s parasitics, %s" \
    $verdict $worst_setup $worst_hold $negative_ports $kind $out_dir/bank_ports.csv]
if {$verdict ne "PASS"} {
    exit 1
}
