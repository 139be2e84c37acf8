# ----------------------------------------------------------------------------
# asd_bank.sdc -- bank constraints with the clock on the wrong port
# ----------------------------------------------------------------------------

# The clock is defined on test_mode, which the bank leaves unread, so no
# register has a clock arrival and no section of the report can be made.
create_clock -name clk -period 1204.8 [get_ports test_mode]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set inputs [get_ports {xi_* rst_n scan_in* scan_en}]
set_input_delay  -clock clk -max 783.1 $inputs
set_input_delay  -clock clk -min 0 $inputs
set_output_delay -clock clk -max 783.1 [get_ports {xo_* scan_out*}]
set_output_delay -clock clk -min 0 [get_ports {xo_* scan_out*}]
