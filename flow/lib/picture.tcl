# ----------------------------------------------------------------------------
# picture.tcl -- layout picture of a saved stage
# ----------------------------------------------------------------------------

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(PARTITION_LEFS)] {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# About 800 pixels across the die, whatever its size
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set resolution [expr {$width / 800.0}]

gui::set_display_controls "Layers/*" visible false
foreach layer $env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution $resolution $env(PICTURE_PNG)
