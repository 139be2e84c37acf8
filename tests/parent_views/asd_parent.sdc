# ----------------------------------------------------------------------------
# asd_parent.sdc -- parent of one asd_top, for its view check
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
# The parent's clocks reach its flops with no tree, so every parent path
# counts the block's insertion delay in full, with the view and flat alike.
create_clock -name clk  -period 1204.8 [get_ports clk]
create_clock -name pclk -period 10000  [get_ports pclk]
set_clock_uncertainty -setup 36 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]
set_propagated_clock [all_clocks]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_32x46 */fakeregfile_128x64 */fakeram_256x64}]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ============================================================================
# Exceptions of u_decoder
# ============================================================================
# Copied from doc/integration.rst, section 9.5
set_max_delay 1204.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1204.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1204.8 -ignore_clock_latency -through [get_pins {u_decoder/rst_n u_decoder/presetn}]
set_false_path -hold -through [get_pins {u_decoder/rst_n u_decoder/presetn}]
set_false_path -through [get_pins u_decoder/test_mode]
