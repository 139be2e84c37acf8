# ----------------------------------------------------------------------------
# asd_factor_900.limits.toml -- limits of the 900 MHz speed grade
# ----------------------------------------------------------------------------
# The locked limits of asd_factor with two changes, as the specification's section
# on speed grades gives them: the func period of clk is 1.1111 ns, and every
# SRAM power for IR analysis is scaled by 900/830 and rounded up.

kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.72
macro_mw.fakeram_256x64 = 3.26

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
