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
# Cells of a change, picked out by name, and its nets in another colour
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 1
  }
}
# Further groups of cells, each in a colour of its own, as pairs of a
# highlight group (0 to 7) and a name pattern
if {[info exists ::env(PICTURE_GROUPS)]} {
  if {[llength $::env(PICTURE_GROUPS)] % 2} {
    error "PICTURE_GROUPS must hold pairs of a group and a pattern"
  }
  foreach {group pattern} $::env(PICTURE_GROUPS) {
    if {[select -type Inst -name $pattern -highlight $group] == 0} {
      error "no cell matches $pattern"
    }
  }
}
if {[info exists ::env(PICTURE_NETS)]} {
  foreach pattern $::env(PICTURE_NETS) {
    select -type Net -name $pattern -highlight 2
  }
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
lassign $area x0 y0 x1 y1
save_image {*}$options -area $area -resolution [expr {($x1 - $x0) / $::env(PICTURE_WIDTH)}] $::env(PICTURE_PNG)
