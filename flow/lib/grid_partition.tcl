# ----------------------------------------------------------------------------
# grid_partition.tcl -- partition power grid, supply pins on M6
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Standard cells
# ============================================================================
# The M6 straps are the partition's supply pins, which the top's M7 straps
# land on wherever they cross.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 \
    -pitch $grid_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
    -pitch $grid_m6_pitch -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Macros
# ============================================================================
# The macros' rails are horizontal M4 bars. With only the core's M5 straps
# above, a 6 um register file met one strap of each rail, and sign-off read
# 0.89% of drop at every register file against the 0.5% share
# (runs/partition_ir_memories). Their own M5 straps every 1.08 um give each
# rail a via every 1.08 um.
define_pdn_grid -name macros -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
