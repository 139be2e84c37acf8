# ----------------------------------------------------------------------------
# asd_bank.sdc -- interpolation bank, flow constraints for all four placements
# ----------------------------------------------------------------------------

if {![info exists asd_mode]} {
    set asd_mode flow
}

# ============================================================================
# Port budgets, as shares of the clock period
# ============================================================================
# The exchange holds 130% of the period outside the bank, split between the
# two directions. The split was moved once from 65% and 65%, after the first
# flat timing of the routed design used 732 ps outside on the way out and
# 658 ps on the way in, to leave each direction about 88 ps beyond that.
set exchange_out_share  0.68
set exchange_in_share   0.62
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

# The register file has a typical view only, so it gets 10% each way in
# place of the 5% of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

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

# exchange out, bank to spine
set exchange_out [get_ports xo_*]
set_output_delay {*}$outside -max [expr {$exchange_out_share * $period}] $exchange_out
set_output_delay {*}$outside -min 0 $exchange_out

# exchange in, spine to bank
set exchange_in [get_ports xi_*]
set_input_delay {*}$outside -max [expr {$exchange_in_share * $period}] $exchange_in
set_input_delay {*}$outside -min 0 $exchange_in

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
