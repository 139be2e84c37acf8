# ----------------------------------------------------------------------------
# asd_factor.sdc -- factorization partition, flow constraints
# ----------------------------------------------------------------------------

if {![info exists asd_mode]} {
    set asd_mode flow
}

# ============================================================================
# Port budgets, as shares of the clock period
# ============================================================================
# Rebudgeted once from 40% and 60%, after the first flat timing of the
# routed design. Outside the partition poly_ready used 574 ps on its way to
# the readout on the spine, and cand_valid 484 ps on its way to the scorer,
# so each interface now leaves about 75 ps beyond that.
set poly_share          0.54
set cand_share          0.46
set reset_share         0.50
set scan_share          0.40
set test_share          0.25

# ============================================================================
# Clock clk
# ============================================================================
if {$asd_mode eq "shift"} {
    set period 10000.0
} else {
    set period 1204.8
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The memories have a typical view only, so they get 10% each way in place
# of the 5% of the cells.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ============================================================================
# Mode
# ============================================================================
# The flow leaves scan_en and test_mode free, so that shift paths into gated
# registers keep their hold repair. Only sign-off's modes hold them.
if {$asd_mode eq "func"} {
    # functional mode, scan and test off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$asd_mode eq "shift"} {
    # scan shift, scan and test on
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# ============================================================================
# Drive and load
# ============================================================================
# Timing views are written without the driving cell, which would otherwise be
# counted into every arc of the view.
if {![info exists asd_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ============================================================================
# Interfaces
# ============================================================================
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# polynomial in, spine to partition
set poly_in [get_ports {poly_valid poly_last poly_kind* poly_zdeg* poly_row* poly_data*}]
set_input_delay  {*}$outside -max [expr {$poly_share * $period}] $poly_in
set_input_delay  {*}$outside -min 0 $poly_in
set_output_delay {*}$outside -max [expr {$poly_share * $period}] [get_ports poly_ready]
set_output_delay {*}$outside -min 0 [get_ports poly_ready]

# candidates out, partition to scorer
set cand_out [get_ports {cand_valid cand_kind* cand_index* cand_position* cand_value*}]
set_output_delay {*}$outside -max [expr {$cand_share * $period}] $cand_out
set_output_delay {*}$outside -min 0 $cand_out
set_input_delay  {*}$outside -max [expr {$cand_share * $period}] [get_ports cand_ready]
set_input_delay  {*}$outside -min 0 [get_ports cand_ready]

# synchronous reset from the top's reset pipeline
set_input_delay {*}$outside -max [expr {$reset_share * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan and test
set_input_delay  {*}$outside -max [expr {$scan_share * $period}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan enable and test mode are static within each mode and reach every
# scan flop. In the flow the top's tree to the partition takes a quarter of
# the period and the partition's own tree the rest.
set_input_delay  {*}$outside [expr {$test_share * $period}] [get_ports {scan_en test_mode}]
