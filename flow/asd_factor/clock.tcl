# ----------------------------------------------------------------------------
# clock.tcl -- factorization clock tree from its clk pin
# ----------------------------------------------------------------------------

# ============================================================================
# Register tree
# ============================================================================
# clk enters on the west edge beside the exchange pins, and the tree grows
# from there. Skew is held to 25 ps, inside sign-off's 30 ps band around the
# mean arrival for port registers. The slew aim of 60 ps at SS leaves the
# clock pins well under the 60 ps limit at TT. Clock nets get no
# non-default rule, which has stopped timing repair behind the tree before.
set memory_clocks [detach_memory_clocks]

clock_tree_synthesis -max_skew 25 -max_slew 60 -apply_ndr none \
    -sink_clustering_size 24 -sink_clustering_max_diameter 30

attach_memory_clocks $memory_clocks

# ============================================================================
# Scan enable tree
# ============================================================================
# Placement repair has already split scan_en into a buffer tree. The new
# clock cells moved some of its loads, so the tree is repaired again.
estimate_parasitics -placement
repair_design
report_buffer_tree scan_en
