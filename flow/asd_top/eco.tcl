# ----------------------------------------------------------------------------
# eco.tcl -- top ECO edits on the routed database
# ----------------------------------------------------------------------------

# ============================================================================
# Endpoints and limits left failing
# ============================================================================
report_checks -path_delay min_max -slack_max 0 -group_path_count 50 -format end \
    > $build_dir/11_eco.failing.rpt
set setup_left [sta::worst_slack -max]
set hold_left  [sta::worst_slack -min]

with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -violators
}
set limits_left [regexp -all -line {\(VIOLATED\)} $limits]

# rst_n reaches the reset synchronizers and the test-mode bypass with no
# buffer at its port, which sign-off's port check refuses: placement's port
# buffering passed it by.
set reset_net   [[[ord::get_db_block] findBTerm rst_n] getNet]
set reset_loads [llength [$reset_net getITerms]]
set reset_bare  [expr {$reset_loads > 1}]

puts [format "eco      extracted setup %.1f ps, hold %.1f ps, %d limit misses, rst_n with %d loads" \
    $setup_left $hold_left $limits_left $reset_loads]

# ============================================================================
# Partition clock pins on the extracted wires
# ============================================================================
# The clock stage balances each clk pin on placement estimates. Routed, the
# 900 MHz grade's spine registers came out 16 ps earlier than estimated and
# u_bank3's exchange registers 28 ps after its spine registers at SS, over
# the 25 ps limit. A pin more than pin_tolerance off here is balanced again
# on the extracted wires.
source [file join $flow_dir lib balance_pins.tcl]

set pin_tolerance 12.0
set pins_off {}
foreach {name master} [partition_instances] {
    set insertion [partition_insertion $master ss]
    set target [mean_arrival [exchange_register_clocks $name [dict get $exchange_ports $master]]]
    set offset [expr {[pin_arrival [get_pins $name/clk]] + $insertion - $target}]
    puts [format "eco      %s clk pin %+.1f ps against its exchange registers" $name $offset]
    if {abs($offset) > $pin_tolerance} {
        dict set pins_off $name [list $insertion $target]
    }
}

proc extracted_offset {name insertion target} {
    expr {[pin_arrival [get_pins $name/clk]] + $insertion - $target}
}

# Delay buffers of the balance on a pin's branch, the one at the pin first
proc pin_delay_buffers {name} {
    set chain {}
    set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
    while {1} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || ![string match clkbuf_balance_* [[$driver getInst] getName]]} {
            return $chain
        }
        lappend chain [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
}

# Each delay buffer takes the master that brings the pin nearest its target.
# A pin still late loses the buffer at the pin where that buffer's delay is
# under twice the offset; the wire of the net that it joins is routed again.
proc rebalance_pin {name insertion target} {
    set before [extracted_offset $name $insertion $target]
    set offset $before
    foreach inst [pin_delay_buffers $name] {
        set best [[$inst getMaster] getName]
        foreach master $::balance_buffers {
            replace_cell [$inst getName] $master
            set trial [extracted_offset $name $insertion $target]
            if {abs($trial) < abs($offset)} {
                set best $master
                set offset $trial
            }
        }
        replace_cell [$inst getName] $best
    }

    set removed 0
    set chain [pin_delay_buffers $name]
    if {$offset > $::pin_tolerance && [llength $chain]} {
        set buffer [lindex $chain 0]
        set stage [expr {([pin_arrival [get_pins $name/clk]] - [pin_arrival [get_pins [$buffer getName]/A]])}]
        if {$stage < 2 * $offset} {
            set upstream [[$buffer findITerm A] getNet]
            remove_delay_buffer $name $buffer
            if {[$upstream getWire] ne "NULL"} {
                odb::dbWire_destroy [$upstream getWire]
            }
            set offset [expr {$offset - $stage}]
            set removed 1
        }
    }
    puts [format "eco      %s clk pin %+.1f ps before, %+.1f ps after, buffers %s%s" $name $before $offset \
        [join [lmap inst [pin_delay_buffers $name] {[$inst getMaster] getName}]] \
        [expr {$removed ? ", the one at the pin removed" : ""}]]
}

# ============================================================================
# Edits
# ============================================================================
# Slew and load misses on the extracted wires are repaired by sizing and
# buffering, and hold under the repair margin gets hold cells.
set eco_needed [expr {$hold_left < $hold_margin || $limits_left > 0 || $reset_bare || [dict size $pins_off]}]

proc eco_edits {} {
    dict for {name setting} $::pins_off {
        rebalance_pin $name {*}$setting
    }
    if {$::reset_bare} {
        set box [lindex [[[ord::get_db_block] findBTerm rst_n] getBPins] 0]
        set box [$box getBBox]
        set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net rst_n \
            -buffer_name rst_n_port_buffer -net_name rst_n_buffered \
            -location [list [expr {[$box xMax] / $units + 1.0}] [expr {[$box yMin] / $units}]]
    }
    repair_design
    if {$::hold_left < $::hold_margin || [dict size $::pins_off]} {
        repair_timing -hold -hold_margin $::hold_margin
    }
}
