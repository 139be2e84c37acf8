# ----------------------------------------------------------------------------
# asd_top.func.sdc -- func mode with most of the core period lost
# ----------------------------------------------------------------------------

# A setup uncertainty of 1000 ps leaves 205 ps of the core period, which no
# register-to-register path of the design meets.
source constraints/asd_top.func.sdc
set_clock_uncertainty -setup 1000 [get_clocks clk]
