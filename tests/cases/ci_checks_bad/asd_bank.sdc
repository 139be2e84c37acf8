# ----------------------------------------------------------------------------
# asd_bank.sdc -- bank constraints with a dead name and an open output
# ----------------------------------------------------------------------------

source constraints/asd_bank.sdc

# names a port that the bank does not have
set_false_path -to [get_ports xo_pivot_row]

# leaves xo_valid without an output delay
unset_output_delay -clock clk [get_ports xo_valid]
