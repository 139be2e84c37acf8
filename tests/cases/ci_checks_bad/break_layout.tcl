# ----------------------------------------------------------------------------
# break_layout.tcl -- bank layout with a stray macro and a loose supply
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
read_views
read_db $build_dir/4_stitch.odb

set block [ord::get_db_block]

# one register file pushed over the die edge and turned
set macro [lindex [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}] 0]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setLocation -5000 -5000

# one cell taken off VDD
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "INVx1_ASAP7_75t_R"} continue
    [$inst findITerm VDD] disconnect
    break
}

write_db $env(BROKEN_DB)
