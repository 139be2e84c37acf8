# ----------------------------------------------------------------------------
# clock.tcl -- top clock trees to registers and partition pins
# ----------------------------------------------------------------------------

# Tool settings of the top's repairs, kept in the database from here on
foreach hook $env(LAYOUT_HOOKS) {
    source $hook
}

# ============================================================================
# Core and APB trees
# ============================================================================
# The clk tree drives the top's registers and the clk pins of the five
# partitions. Each partition's view carries its own tree's latency, and the
# tree builder counts it as the insertion delay of that pin, so a partition
# pin is reached earlier by that much. Spine registers and bank port
# registers then see the same mean arrival. The buffers' clock pins are
# hung on the register tree after the build, as in the partitions.
set memory_clocks [detach_memory_clocks]

clock_tree_synthesis -max_skew 25 -max_slew 60 -apply_ndr none \
    -sink_clustering_size 24 -sink_clustering_max_diameter 30

attach_memory_clocks $memory_clocks

# Latency at the partition pins, their trees included, against the top's
# registers
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency

# ============================================================================
# Scan enable tree
# ============================================================================
repair_design
report_buffer_tree scan_en
