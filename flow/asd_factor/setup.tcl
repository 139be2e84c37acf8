# ----------------------------------------------------------------------------
# setup.tcl -- factorization partition, settings of every stage
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================
# The partition stands at the east end of the die. Its west edge faces the
# spine's east end, which meets it at mid-height.
# Placement repair grew the scan netlist's cell area by 5.1% (4,300.4 to
# 4,521.6 um2 at 54.6%).
set utilization      0.52
set repair_growth    1.05
set aspect_ratio     [expr {47.0 / 137.0}]

# The partition fills the top's height less its 4 um edge margins. Two bank
# rows of 60.2 um and the 33.5 um spine make the top 161.9 um high, which
# leaves 153.9 um for the partition's die. Its core takes 560 rows of that,
# and its width follows from its area.
set core_height_goal 151.2
set core_margin      1.08
set macro_halo       1.08
set macro_pin_room   6.0
set macro_orientations {R0}

# The three memories stand in one column of 115.7 um with their halos, and
# the stack's 16.7 um width leaves room for its pins' buffers
set min_core_height  [expr {33.6 + 42.0 + 33.6 + 6 * 1.08}]
set min_core_width   [expr {16.72 + 2 * 1.08 + $macro_pin_room}]

# poly_, cand_ and clk on the west edge around the spine, reset and scan
# below them. The exchange pins spread over 70% of the edge: within 40% of
# it, the input buffers and first stage behind them overflowed the vertical
# layers 14 um inside the edge.
set exchange_pin_span {0.15 0.85}
set control_pin_span  {0.05 0.15}

# ============================================================================
# Routing and grid
# ============================================================================
set signal_layers    M2-M6
set pin_layer_h      M4
set pin_layer_v      M5
set tap_distance     25

# Nets weighted by their slack held the last gcell edges over the reserve,
# because the router kept them on their shortest paths. Routed without
# weights, the route after the repairs ends with none.
set routing_critical_nets 0

# ============================================================================
# Scan
# ============================================================================
# chains of each clock domain, by scan port index
set scan_domains     {clk {0 1 2 3}}
set scan_band        8.0

# ============================================================================
# Placement
# ============================================================================
set place_density    0.62

# ============================================================================
# Clock
# ============================================================================
# Ports whose registers the top's tree balances against its spine
set exchange_ports   {poly_* cand_*}
