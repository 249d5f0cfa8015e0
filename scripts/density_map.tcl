# ============================================================================
# density_map.tcl : placement density picture and utilization by region
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]

# ----------------------------------------------------------------- regions
# West of the SRAM row, under the solver SRAMs, under the capture SRAMs
proc macro_x {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}*" [$inst getName]]} {
      return [[$inst getBBox] xMin]
    }
  }
  error "no macro $name"
}
set bounds [list [$core xMin] [macro_x $block u_sram_meas] [macro_x $block u_sram_cap0a] [$core xMax]]
set names  {west centre-west east}

# Free area of a strip: its rows, less the macros and their halos
proc free_area {block x0 x1} {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    if {$overlap > 0} {
      set area [expr {$area + double($overlap) * [$box dy]}]
    }
  }
  return $area
}

foreach name $names {
  set cells($name) 0.0
  set count($name) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  for {set k 0} {$k < 3} {incr k} {
    if {$x >= [lindex $bounds $k] && $x < [lindex $bounds [expr {$k + 1}]]} {
      set name [lindex $names $k]
      set cells($name) [expr {$cells($name) + double([$master getWidth]) * [$master getHeight]}]
      incr count($name)
    }
  }
}

puts [format "%-12s %10s %10s %8s %12s %8s" region x0_um x1_um cells cell_um2 util_pct]
for {set k 0} {$k < 3} {incr k} {
  set name [lindex $names $k]
  set x0 [lindex $bounds $k]
  set x1 [lindex $bounds [expr {$k + 1}]]
  set free [free_area $block $x0 $x1]
  puts [format "%-12s %10.1f %10.1f %8d %12.0f %8.1f" $name [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
    $count($name) [expr {$cells($name) / $dbu / $dbu}] [expr {100.0 * $cells($name) / $free}]]
}

# ----------------------------------------------------------------- picture
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
save_image -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE_PNG)
