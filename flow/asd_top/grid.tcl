# ----------------------------------------------------------------------------
# grid.tcl -- top power grid with its M8 and M9 mesh
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Top cells and mesh
# ============================================================================
# The top's own cells get M5 and M6 straps at the partitions' 2.7 um pitch.
# M7 straps land on every partition's M6 supply pins, and the M8 and M9 mesh
# above carries the bumps' current. Each rail has an M9 strap every 10 um,
# so every 16 um bump covers at least one strap of its own rail.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions and buffers
# ============================================================================
define_pdn_grid -name partitions -macro -cells {asd_bank asd_factor} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name buffers -macro -cells {fakeram_256x128} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid buffers -layers {M4 M5}

pdngen
