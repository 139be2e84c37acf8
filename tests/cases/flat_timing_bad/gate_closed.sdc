# ----------------------------------------------------------------------------
# gate_closed.sdc -- one clock gate of u_bank1 held closed
# ----------------------------------------------------------------------------

# Read after the free shift mode's constraints. With its enable and test
# enable both held low, the gate passes no clock, and the 180 xo_coef
# registers behind it have none.
set_case_analysis 0 [get_pins {u_bank1/u_gate_coef.u_cell/ENA u_bank1/u_gate_coef.u_cell/SE}]
