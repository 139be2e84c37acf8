# ----------------------------------------------------------------------------
# synth.tcl -- gatesyn script for one level of the hierarchy
# ----------------------------------------------------------------------------

set top      $env(SYNTH_TOP)
set out      $env(SYNTH_OUT)
set sources  [split [string trim [read [set channel [open $env(SYNTH_FILELIST)]]]] "\n"]
close $channel

set_thread_count $env(SYNTH_THREADS)

# Libraries
# Standard cells first, since the first file gives the units; macros last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
foreach pattern $env(SYNTH_DONT_USE) {
    set_dont_use -quiet $pattern
}
read_lef $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

# Sources
read_rtl -top $top -ignore_assertions {*}$sources
foreach box $env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}

# Register and scan policy
# Registers keep their names and polarity, so that the scan swap finds only
# QN flops and the equivalence check pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Constraints
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Build
file mkdir $out/stages
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages -removed $out/removed.txt

# Results
report_results                > $out/results.txt
report_cell_usage             > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20  > $out/paths.txt
write_register_record         $out/registers.tsv
write_netlist                 $out/synth.v

# Parameters of black-box instances
# A hardened partition is built with its own defaults, and the layout's
# netlist reader takes no parameter on a cell. An override equal to the
# default is dropped; any other stops the run, since the partition's views
# would not match the instance.
proc parameter_value {text} {
    if {[regexp {^\d+'s?[hH]([0-9a-fA-F]+)$} $text -> hex]} {
        return [expr {"0x$hex"}]
    }
    if {[regexp {^\d+'s?[dD](\d+)$} $text -> decimal]} {
        return [expr {$decimal}]
    }
    return [expr {$text}]
}

if {[llength $env(SYNTH_BLACKBOXES)]} {
    set defaults {}
    foreach source $sources {
        set channel [open $source]
        set text [read $channel]
        close $channel
        foreach box $env(SYNTH_BLACKBOXES) {
            if {[regexp "module\\s+$box\\s*#\\((\[^;\]*?)\\)\\s*\\(" $text -> header]} {
                foreach {all name value} [regexp -all -inline {parameter\s+(?:int\s+)?(\w+)\s*=\s*([^,\s)]+)} $header] {
                    dict set defaults $box $name [parameter_value $value]
                }
            }
        }
    }

    set channel [open $out/synth.v]
    set netlist [read $channel]
    close $channel
    foreach box $env(SYNTH_BLACKBOXES) {
        foreach {all overrides instance} [regexp -all -line -inline "^\\s*$box\\s+#\\((.*)\\)\\s+(\\S+)\\s*\\(" $netlist] {
            foreach {pair name value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $overrides] {
                if {![dict exists $defaults $box $name]} {
                    error "synth: $instance sets $name of $box, which has no default in the sources"
                }
                if {[parameter_value $value] != [dict get $defaults $box $name]} {
                    error "synth: $instance sets $name = [parameter_value $value], but $box is hardened with $name = [dict get $defaults $box $name]"
                }
            }
        }
        regsub -all -line "^(\\s*$box)\\s+#\\(.*\\)(\\s+\\S+\\s*\\()" $netlist {\1\2} netlist
    }
    set channel [open $out/synth.v w]
    puts -nonewline $channel $netlist
    close $channel
}
