# ----------------------------------------------------------------------------
# setup.tcl -- factorization partition, settings of every stage
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================
# The partition stands at the east end of the die. Its west edge faces the
# spine's east end, which meets it at mid-height.
set utilization      0.52
set aspect_ratio     [expr {47.0 / 137.0}]

# The partition fills the top's height less its margins. Beside two bank
# columns of 75 um and a west region of some 65 um, a 2:1 top is about
# 310 x 155 um, which leaves 147 um for the partition's die. Its width then
# follows from its area.
set core_height_goal 145.0
set core_margin      1.08
set macro_halo       1.08
set macro_pin_room   6.0
set macro_orientations {R0}

# The three memories stand in one column of 115.7 um with their halos, and
# the stack's 16.7 um width leaves room for its pins' buffers
set min_core_height  [expr {33.6 + 42.0 + 33.6 + 6 * 1.08}]
set min_core_width   [expr {16.72 + 2 * 1.08 + $macro_pin_room}]

# poly_, cand_ and clk on the west edge around the spine, reset and scan
# below them
set exchange_pin_span {0.30 0.70}
set control_pin_span  {0.10 0.30}

# ============================================================================
# Routing and grid
# ============================================================================
set signal_layers    M2-M6
set pin_layer_h      M4
set pin_layer_v      M5
set tap_distance     25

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
