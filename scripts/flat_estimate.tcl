# ----------------------------------------------------------------------------
# flat_estimate.tcl -- placement parasitics of one level as SPEF
# ----------------------------------------------------------------------------

set level    $env(LEVEL)
set def_file $env(FLAT_DEF)
set spef     $env(FLAT_SPEF)
set sdc_dir  [expr {[info exists env(SDC_DIR)] ? $env(SDC_DIR) : "constraints"}]

foreach path [list $def_file [file join $sdc_dir $level.func.sdc]] {
    if {![file exists $path]} {
        puts "FAIL  flat estimate $level: no $path"
        exit 1
    }
}

# ============================================================================
# Views and placement
# ============================================================================
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(PARTITION_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env(LIBS_SS) $env(MACRO_LIBS) $env(PARTITION_LIBS)] {
    read_liberty $lib
}
read_def $def_file
read_sdc [file join $sdc_dir $level.func.sdc]

# ============================================================================
# Wires
# ============================================================================
# The same wire model as the flow's placement reports
source $env(KIT_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $spef

if {![file exists $spef] || [file size $spef] == 0} {
    puts "FAIL  flat estimate $level: no SPEF written"
    exit 1
}
puts "flat estimate $level: $spef from the placement of $def_file"
