# ============================================================================
# layout_picture.tcl : PNG picture of a stage's layout
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, with the supply grid and routing left out
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Names \
                 Layers/Metal5 Layers/TopMetal1 Layers/TopVia1 Layers/Via4} {
  lappend options -display_option [list $control false]
}
set width [expr {double([[[ord::get_db_block] getDieArea] dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
save_image {*}$options -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE_PNG)
