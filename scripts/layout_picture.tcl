# ============================================================================
# layout_picture.tcl : PNG picture of a stage's layout
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, with the supply grid left out, and the signal routing
# only where the picture asks for it (fillers are then left out too)
set hidden {Nets/Power Nets/Ground Misc/Instances/Names Layers/TopMetal1 Layers/TopVia1}
if {[info exists ::env(PICTURE_ROUTES)]} {
  lappend hidden "Instances/Physical/Fill cell"
} else {
  lappend hidden Nets/Signal Nets/Clock Layers/Metal5 Layers/Via4
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set width [expr {double([[[ord::get_db_block] getDieArea] dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
save_image {*}$options -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE_PNG)
