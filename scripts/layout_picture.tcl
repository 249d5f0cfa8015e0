# ============================================================================
# layout_picture.tcl : PNG picture of a stage's layout
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, with the supply grid dimmed
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/Metal5" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -resolution [expr {[[ord::get_db_block] getDieArea] dx} / 1800.0 / [[ord::get_db_tech] getDbUnitsPerMicron]] $::env(PICTURE_PNG)
