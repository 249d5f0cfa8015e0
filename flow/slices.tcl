# ============================================================================
# slices.tcl : bit-slice placement of the compensator datapath registers
# ============================================================================

# Each bit of I and of Q gets one row, the row of its input pin on the west
# edge. Along it, from the west: the input register, the delay line, the
# matched I delay and the result register. The output register of the same
# bit sits on the row of its output pin at the east edge. The registers are
# placed FIRM ahead of global placement, so the rest is placed around them.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set edge  [expr {round($::env(SLICE_EDGE) * $dbu)}]
set gap   [expr {round($::env(SLICE_GAP) * $dbu)}]
set site_w [[core_site] getWidth]

# ------------------------------------------------------ register lookup
# Names read as u_comp/delay_q_q[3][7] (stage 3, bit 7) once unescaped
set stage_rank {in 0 delay 1 align 2 result 3 out 4}
array unset slice
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {(?:^|[./])u_comp[./](in|delay|align|result|out)_(i|q)_q((?:\[\d+\])+)} $name -> stage channel indexes]} {
    set numbers [regexp -all -inline {\d+} $indexes]
    set bit   [lindex $numbers end]
    set depth [expr {[llength $numbers] > 1 ? [lindex $numbers 0] : 0}]
    lappend slice($channel,$bit) [list [dict get $stage_rank $stage] $depth $inst]
  }
}
if {[array size slice] != 24} {
  error "slices: found [array size slice] of the 24 compensator bit slices"
}

# ---------------------------------------------------------------- rows
proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  error "slices: no row at [expr {$x}] [expr {$y}]"
}

proc pin_y {block name} {
  set box [[$block findBTerm $name] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc snap {x origin site_w} {
  expr {$origin + (($x - $origin) / $site_w) * $site_w}
}

# -------------------------------------------------------------- placing
set record [open [build_file slices.txt] w]
set placed 0
foreach channel {i q} {
  for {set bit 0} {$bit < 12} {incr bit} {
    set registers [lsort -integer -index 0 [lsort -integer -index 1 $slice($channel,$bit)]]

    set west_y [pin_y $block "tx_in_$channel\[$bit\]"]
    set east_y [pin_y $block "tx_out_$channel\[$bit\]"]
    set x [expr {[$core xMin] + $edge}]
    foreach register $registers {
      lassign $register rank depth inst
      set width [[$inst getMaster] getWidth]
      if {$rank == 4} {
        set row [row_at $block [expr {[$core xMax] - 1}] $east_y]
        set at  [snap [expr {[$core xMax] - $edge - $width}] [[$row getBBox] xMin] $site_w]
      } else {
        set row [row_at $block $x $west_y]
        set at  [snap $x [[$row getBBox] xMin] $site_w]
        set x   [expr {$at + $width + $gap}]
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $at [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      puts $record [format "%s %.3f %.3f" [$inst getName] [expr {double($at) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}]]
      incr placed
    }
  }
}
close $record
puts "slices: $placed compensator registers placed in 24 bit slices"
