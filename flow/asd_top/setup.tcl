# ----------------------------------------------------------------------------
# setup.tcl -- decoder top, settings of every stage
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================
# The outline follows from the partitions' abstracts and the 2:1 shape, in
# outline.tcl, not from a utilization. About 1,350 nets cross the spine's
# centre on its horizontal layers, some 62 tracks a micron. At 24 um they
# took 77% of the tracks and 38 gcell edges overflowed; at 35.5 um, 61% and
# none. 33.5 um holds them at 65%.
set outline_script   outline.tcl
set aspect_ratio     2.0
set core_margin      1.08
set edge_margin      4.0
set spine_height     33.5
set column_channel   10.0
set factor_channel   10.0
set buffer_gap       16.0
set west_logic_room  16.0
set macro_halo       1.08
set partition_halo   0.54
set macro_orientations {MY R0}
set partition_orientations {
    u_bank0   R0
    u_bank1   MY
    u_bank2   MX
    u_bank3   R180
    u_factor  R0
}

# Stream ports on the west edge, APB, scan and pclk on the south edge
set stream_pin_span  {0.15 0.85}

# ============================================================================
# Routing and grid
# ============================================================================
set signal_layers    M2-M7
set pin_layer_h      M4
set pin_layer_v      {M5}
set tap_distance     25

# The spine's crossing nets fill 84% of its M4 tracks, so the global route
# holds back a tenth of each layer for the detailed router, not a quarter.
set routing_reserve  0.10

# ============================================================================
# Scan
# ============================================================================
# chains of each clock domain, by scan port index; the partitions' chains
# join the clk chains
set scan_domains     {clk {0 1 2 3 4 5 6 7} pclk {8}}
set scan_band        8.0

# ============================================================================
# Placement
# ============================================================================
# The top's cells fill 43% of its free core. A target density near that
# spreads them over every strip and channel around the partitions; a higher
# one keeps each group by the buffers, ports and spine that it serves.
set place_density    0.70

# ============================================================================
# Clock
# ============================================================================
# Exchange ports of each partition, whose registers the tree balances
# against the top's registers, within balance_tolerance ps at SS. The late
# derate is the SDC's.
set exchange_ports {
    asd_bank   {xo_* xi_*}
    asd_factor {poly_* cand_*}
}
set balance_tolerance 8.0
set balance_buffers   {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
if {[info exists env(BALANCE_BUFFERS)] && $env(BALANCE_BUFFERS) ne ""} {
    set balance_buffers $env(BALANCE_BUFFERS)
}
set clock_late_derate 1.05
