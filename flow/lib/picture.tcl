# ----------------------------------------------------------------------------
# picture.tcl -- layout picture of a saved stage
# ----------------------------------------------------------------------------

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(PARTITION_LEFS)] {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.05 $env(PICTURE_PNG)
