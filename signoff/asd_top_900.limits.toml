# ----------------------------------------------------------------------------
# asd_top_900.limits.toml -- limits of the 900 MHz speed grade
# ----------------------------------------------------------------------------
# The locked limits of asd_top with two changes, as the specification's section
# on speed grades gives them: the func period of clk is 1.1111 ns, and every
# SRAM power for IR analysis is scaled by 900/830 and rounded up.

kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.43

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

[[timing.port]]
name = ["sym_valid", "sym_last", "sym_data*", "sym_ready"]
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

[[timing.port]]
name = ["cw_valid", "cw_last", "cw_data*", "cw_ready"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["sym_valid", "sym_last", "sym_data*", "sym_ready"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["cw_valid", "cw_last", "cw_data*", "cw_ready"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_codeword"
max = 4096

# Outline at RTL freeze: the 2:1 die that holds the banks at 54% and the
# factorization partition at 52% utilization of their placed cells, with
# the planned channels, spine and west region.
[[goal]]
figure = "die_area_um2"
max = 53500
