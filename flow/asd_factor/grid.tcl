# ----------------------------------------------------------------------------
# grid.tcl -- factorization power grid
# ----------------------------------------------------------------------------

# Strap pitch
# Half the kit's usual 5.4 um, which took the estimated drop from 4.7% to
# 1.5% (runs/partition_ir). It is still over the 0.5% share on a power
# estimate without the workload's activity.
set grid_m5_pitch 2.7
set grid_m6_pitch 2.7

source [file join $flow_dir lib grid_partition.tcl]
