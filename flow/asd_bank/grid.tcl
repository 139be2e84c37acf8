# ----------------------------------------------------------------------------
# grid.tcl -- bank power grid
# ----------------------------------------------------------------------------

# Strap pitch
# Half the kit's usual 5.4 um: at 5.4 um the placed bank's estimated drop was
# 1.05%, over its 0.5% share, and at 2.7 um it is 0.28% (runs/partition_ir).
set grid_m5_pitch 2.7
set grid_m6_pitch 2.7

source [file join $flow_dir lib grid_partition.tcl]
