# ----------------------------------------------------------------------------
# asd_top.sdc -- decoder top, flow constraints and both modes
# ----------------------------------------------------------------------------

if {![info exists asd_mode]} {
    set asd_mode flow
}

# ============================================================================
# Port budgets
# ============================================================================
if {$asd_mode eq "shift"} {
    set core_period    10000.0
    set symbol_budget  [expr {0.45 * $core_period}]
    set codeword_budget [expr {0.40 * $core_period}]
} else {
    set core_period    1204.8
    set symbol_budget  540.0
    set codeword_budget 480.0
}
set apb_period  10000.0
set apb_budget  5000.0
set scan_share  0.40

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]
set_clock_uncertainty -setup 36 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The memories, here and inside the partitions, have a typical view only, so
# they get 10% each way in place of the 5% of the cells.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46 */fakeregfile_128x64 */fakeram_256x64}]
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
} else {
    # test_mode only changes between modes, with the clocks stopped. It
    # selects the reset bypass, whose paths end in both domains, so the flow
    # does not time it; sign-off holds it in each mode.
    set_false_path -from [get_ports test_mode]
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
# Design rules
# ============================================================================
# The flow repairs slew to 280 ps against the library's 320 ps. The detailed
# router's detours in the west region add slew that global routing does not
# foresee, and an ECO round that repaired 46 misses there could not route
# its changes cleanly. Sign-off's modes keep the library's limit.
if {$asd_mode eq "flow"} {
    set_max_transition 280 [current_design]
}

# ============================================================================
# Clock domain crossings
# ============================================================================
# Configuration (pclk to clk) and the counter snapshot (clk to pclk) cross as
# held data behind a request and acknowledge through asd_sync, which holds
# the data for at least two destination cycles. Each direction is bounded by
# one core period and has no hold check.
set_max_delay 1204.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1204.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# rst_n and presetn enter their synchronizers with no clock of their own, and
# in test mode pass the bypass straight to the reset registers. Each path to
# a register is bounded by one core period and has no hold check. Their
# bypass paths to pready and sym_ready exist in test mode alone.
set_max_delay 1204.8 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ============================================================================
# Interfaces
# ============================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# symbol stream
set symbol_in [get_ports {sym_valid sym_last sym_data*}]
set_input_delay  {*}$core_outside -max $symbol_budget $symbol_in
set_input_delay  {*}$core_outside -min 0 $symbol_in
set_output_delay {*}$core_outside -max $symbol_budget [get_ports sym_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sym_ready]

# codeword stream
set codeword_out [get_ports {cw_valid cw_last cw_data*}]
set_output_delay {*}$core_outside -max $codeword_budget $codeword_out
set_output_delay {*}$core_outside -min 0 $codeword_out
set_input_delay  {*}$core_outside -max $codeword_budget [get_ports cw_ready]
set_input_delay  {*}$core_outside -min 0 [get_ports cw_ready]

# APB
set apb_in  [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay  {*}$apb_outside -max $apb_budget $apb_in
set_input_delay  {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max $apb_budget $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# scan, chains 0 to 7 on clk and chain 8 on pclk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay  {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay  {*}$apb_outside -max [expr {$scan_share * $apb_period}] [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max [expr {$scan_share * $apb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# scan enable and test mode are static within each mode and reach every
# scan flop and partition, so their tree gets the whole period in the flow.
# Into pclk registers they are held to the crossing bound above.
set_input_delay {*}$core_outside 0 [get_ports {scan_en test_mode}]
