# ----------------------------------------------------------------------------
# setup.tcl -- bank flow settings routing signals on M7
# ----------------------------------------------------------------------------

set utilization      0.50
set core_margin      1.08
set macro_halo       1.08
set signal_layers    M2-M7
