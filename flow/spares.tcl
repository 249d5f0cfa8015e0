# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

read_stage 3_1_global_place

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set core   [$block getCoreArea]
set site_w [[core_site] getWidth]
set row_h  [[core_site] getHeight]
set pitch  [expr {round($::env(SPARE_PITCH) * $dbu)}]
set halo   [expr {round($::env(MACRO_HALO) * $dbu)}]

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------- regions
# The west region spans the core's height. Under the SRAM row there is a
# region for each size of SRAM, up to the halo under its macros.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst [[$inst getBBox] xMin]]
  }
}
set macros [lmap item [lsort -integer -index 1 $macros] {lindex $item 0}]

set regions [list [list west [$core xMin] [$core yMin] [expr {[[[lindex $macros 0] getBBox] xMin] - $halo}] [$core yMax] 1]]
set group {}
foreach inst [concat $macros NULL] {
  if {$group ne "" && ($inst eq "NULL" || [[$inst getMaster] getName] ne [[[lindex $group 0] getMaster] getName])} {
    set x0 [expr {[[[lindex $group 0] getBBox] xMin] - $halo}]
    set x1 [expr {$inst eq "NULL" ? [$core xMax] : [[$inst getBBox] xMin] - $halo}]
    set y1 [expr {[tcl::mathfunc::min {*}[lmap macro $group {[$macro getBBox] yMin}]] - $halo}]
    lappend regions [list [[[lindex $group 0] getMaster] getName] $x0 [$core yMin] $x1 $y1 0]
    set group {}
  }
  lappend group $inst
}

# --------------------------------------------------------------- keep-outs
# SRAMs with their halos, and every row of a compensator bit slice over
# the stretch that its fixed registers span
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
array unset slice_row
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set side [expr {[$box xMin] < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}]
  set key  "$side,[$box yMin]"
  if {![info exists slice_row($key)]} {
    set slice_row($key) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $slice_row($key) x0 y0 x1 y1
  set slice_row($key) [list [expr {min($x0, [$box xMin])}] $y0 [expr {max($x1, [$box xMax])}] $y1]
}
set slice_gap [expr {round($::env(SLICE_GAP) * $dbu)}]
foreach key [array names slice_row] {
  lassign $slice_row($key) x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $slice_gap}] $y0 [expr {$x1 + $slice_gap}] $y1]
}

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- targets
# Rows are spaced so that a register midway between two rows is as far
# from a cluster as one at the region's edge, and every other row is
# offset by half a pitch. Offset rows gain a cluster at each end, pulled
# inside the region.
set margin [expr {round(12.0 * $dbu)}]
set targets {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1 upright
  if {$upright} {
    lassign [list $y0 $y1 $x0 $x1] along0 along1 across0 across1
  } else {
    lassign [list $x0 $x1 $y0 $y1] along0 along1 across0 across1
  }
  set length  [expr {$along1 - $along0}]
  set rows    $::env(SPARE_ROWS)
  set spacing [expr {($across1 - $across0 + $pitch / 2.0) / $rows}]
  set edge    [expr {$spacing / 2.0 - $pitch / 4.0}]
  set count   [expr {int(ceil(double($length) / $pitch))}]
  set first   [expr {($length - ($count - 1) * $pitch) / 2.0}]
  for {set row 0} {$row < $rows} {incr row} {
    set across [expr {round($across0 + $edge + $row * $spacing)}]
    set places {}
    if {$row % 2 == 0} {
      for {set k 0} {$k < $count} {incr k} {
        lappend places [expr {$first + $k * $pitch}]
      }
    } else {
      for {set k 0} {$k <= $count} {incr k} {
        lappend places [expr {min(max($first - $pitch / 2.0 + $k * $pitch, $margin), $length - $margin)}]
      }
    }
    foreach along $places {
      set along [expr {round($along0 + $along)}]
      lappend targets [expr {$upright ? [list $across $along] : [list $along $across]}]
    }
  }
}
if {[llength $targets] != $::env(SPARE_CLUSTERS)} {
  error "spares: the rows give [llength $targets] clusters, the settings $::env(SPARE_CLUSTERS)"
}

# -------------------------------------------------------- control clusters
# Each control unit takes its share of the clusters with flops, so that
# its registers have a spare flop on their own clock close by. The share
# is first spread from the unit's centre to its farthest registers, then
# improved by swapping targets while the farthest register comes closer.
proc distance {x0 y0 x1 y1} {
  expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

proc nearest_target {x y skip} {
  set best -1
  set best_distance Inf
  set index 0
  foreach target $::targets {
    if {$index ni $skip && [distance $x $y {*}$target] < $best_distance} {
      set best $index
      set best_distance [distance $x $y {*}$target]
    }
    incr index
  }
  return $best
}

proc reach {points chosen} {
  set worst 0
  foreach point $points {
    set nearest Inf
    foreach index $chosen {
      set nearest [expr {min($nearest, [distance {*}$point {*}[lindex $::targets $index]])}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}

array unset points
array unset net_count
foreach item [control_registers $block] {
  lassign $item inst unit
  lappend points($unit) [inst_centre $inst]
  incr net_count($unit,[[[$inst findITerm CLK] getNet] getName])
}

set chosen {}
array unset unit_of
foreach {unit share} $::env(SPARE_CONTROL_SHARE) {
  set sum_x 0
  set sum_y 0
  foreach point $points($unit) {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $points($unit)]
  set own [list [nearest_target [expr {$sum_x / $count}] [expr {$sum_y / $count}] $chosen]]
  while {[llength $own] < $share} {
    set farthest ""
    set farthest_distance -1
    foreach point $points($unit) {
      set nearest [reach [list $point] $own]
      if {$nearest > $farthest_distance} {
        set farthest $point
        set farthest_distance $nearest
      }
    }
    lappend own [nearest_target {*}$farthest [concat $chosen $own]]
  }

  set best [reach $points($unit) $own]
  set improved 1
  while {$improved} {
    set improved 0
    for {set slot 0} {$slot < $share} {incr slot} {
      for {set index 0} {$index < [llength $targets]} {incr index} {
        if {$index in $chosen || $index in $own} {
          continue
        }
        set trial [lreplace $own $slot $slot $index]
        set worst [reach $points($unit) $trial]
        if {$worst < $best} {
          set best $worst
          set own $trial
          set improved 1
        }
      }
    }
  }
  foreach index $own {
    set unit_of($index) $unit
  }
  set chosen [concat $chosen $own]
  puts [format "spares: %-9s %d control clusters, farthest register %.1f um" $unit $share [um $best]]
}
if {[llength $chosen] != $::env(SPARE_CONTROL)} {
  error "spares: the shares give [llength $chosen] control clusters, the settings $::env(SPARE_CONTROL)"
}

# The flops of a control cluster take the clock net that most registers of
# its unit have ahead of the tree: a gated net for the register file and
# the solver, clk_ctrl for the register port.
foreach key [array names net_count] {
  lassign [split $key ,] unit net
  if {![info exists unit_clock($unit)] || $net_count($key) > $net_count($unit,$unit_clock($unit))} {
    set unit_clock($unit) $net
  }
}

# ----------------------------------------------------------------- rows
array unset rows_at
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_at([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_orient {x0 x1 y} {
  if {![info exists ::rows_at($y)]} {
    return ""
  }
  foreach row $::rows_at($y) {
    lassign $row row_x0 row_x1 orient
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      return $orient
    }
  }
  return ""
}

# ------------------------------------------------------------- clusters
set logic_kinds [spare_kinds SPARE_LOGIC]
set flop_kinds  [spare_kinds SPARE_FLOPS]
set tie_master  [$db findMaster $::env(SPARE_TIE)]
set tie_pins    $::env(SPARE_TIE_PINS)
set placed_boxes {}
set record [open [build_file spares.txt] w]
set area 0.0

for {set cluster 0} {$cluster < [llength $targets]} {incr cluster} {
  lassign [lindex $targets $cluster] target_x target_y
  set control [expr {$cluster in $chosen}]
  set kinds $logic_kinds
  set clock ""
  if {$control} {
    set kinds [dict merge $logic_kinds $flop_kinds]
    set clock [$block findNet $unit_clock($unit_of($cluster))]
  }

  # Cells, with every input on a tie cell of the cluster
  set cells {}
  set inputs {}
  dict for {kind entry} $kinds {
    lassign $entry master_name count
    set master [$db findMaster $master_name]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master [spare_name $cluster $kind $n]]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          lappend inputs $iterm
        }
      }
      if {[dict exists $flop_kinds $kind]} {
        [$inst findITerm CLK] connect $clock
      }
    }
  }
  set tie_count [expr {([llength $inputs] + $tie_pins - 1) / $tie_pins}]
  for {set n 0} {$n < $tie_count} {incr n} {
    set tie [odb::dbInst_create $block $tie_master [spare_name $cluster tie $n]]
    set net [odb::dbNet_create $block [format "spare_%02d_low_%d" $cluster $n]]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$n * $tie_pins}] [expr {($n + 1) * $tie_pins - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $tie
  }

  # Logic spares and ties are kept from repair. Flops are left free, since
  # the tree builder must connect their clock pins.
  foreach inst $cells {
    if {![dict exists $flop_kinds [spare_kind $inst]]} {
      $inst setDoNotTouch 1
    }
  }

  # Two rows, each cell on the narrower one
  set widths {0 0}
  set parts {{} {}}
  foreach inst $cells {
    set part [expr {[lindex $widths 1] < [lindex $widths 0]}]
    lset parts $part [concat [lindex $parts $part] [list $inst]]
    lset widths $part [expr {[lindex $widths $part] + [[$inst getMaster] getWidth]}]
  }
  set width [expr {max([lindex $widths 0], [lindex $widths 1])}]

  # The nearest free spot: both rows present, clear of keep-outs and other
  # clusters, searched a row at a time up and down, then sideways
  set base_x [expr {[$core xMin] + (($target_x - $width / 2 - [$core xMin]) / $site_w) * $site_w}]
  set base_y [expr {[$core yMin] + (($target_y - $row_h - [$core yMin]) / $row_h) * $row_h}]
  set spot ""
  foreach shift_x {0 -10 10 -20 20 -40 40 -60 60} {
    foreach shift_y {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set x0 [expr {$base_x + $shift_x * $site_w}]
      set y0 [expr {$base_y + $shift_y * $row_h}]
      set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + 2 * $row_h}]]
      set orients [list [row_orient $x0 [lindex $box 2] $y0] [row_orient $x0 [lindex $box 2] [expr {$y0 + $row_h}]]]
      if {"" ni $orients && ![overlaps $box $keepouts] && ![overlaps $box $placed_boxes]} {
        set spot [list $x0 $y0 $orients]
        break
      }
    }
    if {$spot ne ""} {
      break
    }
  }
  if {$spot eq ""} {
    error "spares: no free spot for cluster $cluster near [um $target_x] [um $target_y]"
  }
  lassign $spot x0 y0 orients
  lappend placed_boxes [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + 2 * $row_h}]]

  foreach part {0 1} {
    set x $x0
    foreach inst [lindex $parts $part] {
      $inst setOrient [lindex $orients $part]
      $inst setLocation $x [expr {$y0 + $part * $row_h}]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
  }
  puts $record [format "%02d %-7s %9s %8s %3d cells %s" $cluster [expr {$control ? "control" : "logic"}] \
    [um $x0] [um $y0] [llength $cells] [expr {$control ? "$unit_of($cluster) [$clock getName]" : ""}]]
}
close $record

set total 0
foreach inst [$block getInsts] {
  if {[spare_kind $inst] ne ""} {
    incr total
  }
}
puts [format "spares: %d clusters (%d with flops), %d cells, %.0f um2" [llength $targets] [llength $chosen] $total $area]

write_stage 3_2_spares
