# ----------------------------------------------------------------------------
# clock_pins.tcl -- memory clock pins and static input trees
# ----------------------------------------------------------------------------

# The tree builder puts memories and partitions on one macro tree, which
# clocks a memory well ahead of the registers beside it. The memories' clock
# pins are taken off before the tree is built and hung on the register tree
# after it, on the same root and behind no clock gate.

# Root port of a clock net, through buffers and inverters; empty behind a gate
proc clock_net_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc detach_memory_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^fake} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set root [clock_net_root $net]
            if {$root eq ""} {
                error "clock_pins: [$inst getName]/[[$iterm getMTerm] getName] is not on a plain clock net"
            }
            lappend detached [list $inst [[$iterm getMTerm] getName] $root]
            $iterm disconnect
        }
    }
    puts "clock    [llength $detached] memory clock pins detached"
    return $detached
}

# Each memory gets a leaf buffer of its own, fed from the input of the
# nearest register leaf's driver. Its clock pins load that buffer with 50 fF,
# so it is a BUFx12f kept from resizing: a copy of the leaf's BUFx2, sized
# down by repair, gave the memories 200 ps of slew and a latency 90 ps later
# than their registers' at SS.
set memory_leaf_buffer BUFx12f_ASAP7_75t_R

proc attach_memory_clocks {detached} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::memory_leaf_buffer]

    # Leaves of each root: nets at register clock pins, driven by a tree cell
    set leaves {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
        set root [clock_net_root $net]
        if {$root eq ""} continue
        set box [$driver getBBox]
        dict set leaves [$net getName] [list $driver $root \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    set pins_of {}
    foreach entry $detached {
        lassign $entry inst pin root
        dict lappend pins_of [$inst getName] [list $pin $root]
    }

    set units [expr {double([$block getDbUnitsPerMicron])}]
    dict for {name pins} $pins_of {
        set inst [$block findInst $name]
        set root [lindex $pins 0 1]
        set pin_box [[$inst findITerm [lindex $pins 0 0]] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set best ""
        set best_distance 0
        dict for {leaf_name leaf} $leaves {
            lassign $leaf driver leaf_root leaf_x leaf_y
            if {$leaf_root ne $root} continue
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "clock_pins: no register leaf of $root for $name"
        }

        set suffix [string map {. _ / _ [ _ ] _} $name]
        set buffer [odb::dbInst_create $block $master clkbuf_memory_$suffix]
        set net [odb::dbNet_create $block clknet_memory_$suffix]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$best findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        foreach pair $pins {
            [$inst findITerm [lindex $pair 0]] connect $net
        }
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_cells [$buffer getName]]
        puts [format "clock    %s on a leaf of its own beside %s, %.1f um away" $name \
            [$best getName] [expr {$best_distance / $units}]]
    }
}

# ============================================================================
# Buffer trees of static inputs
# ============================================================================
proc report_buffer_tree {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set level 0
    set buffers 0
    set loads 0
    set widest 0
    set nets [list $net]
    while {[llength $nets]} {
        incr level
        set next {}
        foreach net $nets {
            set fanout 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                incr fanout
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    incr buffers
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    incr loads
                }
            }
            set widest [expr {max($widest, $fanout)}]
        }
        set nets $next
    }
    puts [format "tree     %s: %d loads, %d buffers, %d levels, widest fanout %d" \
        $port $loads $buffers $level $widest]
}
