# ============================================================================
# floorplan.tcl : outline, rows, tracks, SRAM row, halos and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------- outline
set site    [core_site]
set site_w  [expr {double([$site getWidth]) / $dbu}]
set row_h   [expr {double([$site getHeight]) / $dbu}]
set core_w  [expr {$::env(CORE_SITES) * $site_w}]
set core_h  [expr {$::env(CORE_ROWS) * $row_h}]
set core_x0 $::env(CORE_MARGIN_X)
set core_y0 $::env(CORE_MARGIN_Y)
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# ------------------------------------------------------------------ tracks
# Tracks on the cells' own grid (site width across, a ninth of a row up)
# in place of the platform's, which miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_w -y_offset 0 -y_pitch [expr {$row_h / 9}]
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# ------------------------------------------------------------- SRAM row
# West to east in the order of the data flow, tops flush with the core,
# the last one flush with the east edge.
proc find_macro {block pattern} {
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${pattern}\[./\]" $name]} {
      return $inst
    }
  }
  error "no SRAM macro matches $pattern"
}

set gap [expr {round($::env(SRAM_GAP) * $dbu)}]
set x   [expr {round($core_x1 * $dbu)}]
foreach name [lreverse $::env(SRAM_ORDER)] {
  set inst   [find_macro $block $name]
  set master [$inst getMaster]
  set x [expr {$x - [$master getWidth]}]
  set y [expr {round($core_y1 * $dbu) - [$master getHeight]}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macro %-14s %-34s x %9.2f y %7.2f" $name [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set x [expr {$x - $gap}]
}

# ------------------------------------------------------------------- halos
# Rows are cut around each SRAM and the cut is kept clear with a hard
# blockage, so no cell lands in the 10 um channels between the macros.
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {min([$box yMax] + $halo_dbu, round($core_y1 * $dbu))}]
}

# -------------------------------------------------------------------- pins
# Pins are spread evenly over a stretch of one edge, in the order given,
# from south to north on the side edges and from west to east on the south.
proc spread_pins {ports edge from to} {
  global block
  set count [llength $ports]
  set step  [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set die   [$block getDieArea]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {$from + $k * $step}]
    switch $edge {
      west  { set layer $::env(PIN_LAYER_H); set location [list 0.0 $along] }
      east  { set layer $::env(PIN_LAYER_H); set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      south { set layer $::env(PIN_LAYER_V); set location [list $along 0.0] }
    }
    place_pin -pin_name [lindex $ports $k] -layer $layer -location $location -force_to_die_boundary
  }
}

proc bus {name width} {
  set bits {}
  for {set b 0} {$b < $width} {incr b} {
    lappend bits "$name\[$b\]"
  }
  return $bits
}

# West edge: the upconverter's I and Q in bit order over the full height,
# one bit slice of the compensator behind each pin.
set west_pins [concat [bus tx_in_i 12] [bus tx_in_q 12]]
set slice_pitch [expr {$core_h / [llength $west_pins]}]
spread_pins $west_pins west [expr {$core_y0 + $slice_pitch / 2}] [expr {$core_y1 - $slice_pitch / 2}]

# East edge, under the SRAM row: DAC outputs low, detector input above them
set sram_bottom $core_y1
foreach name $::env(SRAM_ORDER) {
  set sram_bottom [expr {min($sram_bottom, double([[[find_macro $block $name] getBBox] yMin]) / $dbu)}]
}
set east_pins [concat [bus tx_out_i 12] [bus tx_out_q 12] [bus det_data 12]]
spread_pins $east_pins east [expr {$core_y0 + 10.0}] [expr {$sram_bottom - $halo - 20.0}]

# South edge: clocks and resets at the centre, the register port west of
# them under the register file, BIST east of them, scan along the chains.
set pitch  $::env(SOUTH_PIN_PITCH)
set centre [expr {($core_x0 + $core_x1) / 2}]
set clock_pins {clk_ctrl rst_ctrl_n clk_sample rst_sample_n}
spread_pins $clock_pins south [expr {$centre - 1.5 * $pitch}] [expr {$centre + 1.5 * $pitch}]

set reg_pins [concat reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
set reg_end  [expr {$centre - 6 * $pitch}]
spread_pins $reg_pins south [expr {$reg_end - ([llength $reg_pins] - 1) * $pitch}] $reg_end

set bist_pins [concat bist_en [bus bist_sel 3] bist_men bist_wen bist_ren [bus bist_addr 9] \
  [bus bist_wdata 32] [bus bist_bm 32] [bus bist_rdata 32]]
set bist_start [expr {$centre + 6 * $pitch}]
spread_pins $bist_pins south $bist_start [expr {$bist_start + ([llength $bist_pins] - 1) * $pitch}]

# Enable and mode by the clocks
spread_pins {scan_en scan_mode} south [expr {$centre + 2.5 * $pitch}] [expr {$centre + 3.5 * $pitch}]

# ----------------------------------------------------------- scan pins
# Release 1.1's places of the chain pins, as its routed layout has them
# (x of the centre, width and length in um, pin on the south edge). The
# chip's test wiring lands there, so the pins stay fixed and each chain is
# stitched to its own pins after placement.
set scan_pin_places {
  scan_in[0]    Metal2    21.60  0.20  0.72
  scan_out[0]   Metal2   483.36  0.20  0.72
  scan_in[1]    Metal2   500.64  0.20  0.72
  scan_out[1]   Metal2   810.72  0.20  0.72
  scan_in[2]    Metal2   865.44  0.20  0.72
  scan_out[2]   Metal2  1040.16  0.20  0.72
  scan_in[3]    Metal2  1082.88  0.20  0.72
  scan_out[3]   Metal2  1327.20  0.20  0.72
  scan_in[4]    Metal2  1341.12  0.20  0.72
  scan_out[4]   Metal2  1599.84  0.20  0.72
  scan_in[5]    Metal2  1632.48  0.20  0.72
  scan_out[5]   Metal2  1896.48  0.20  0.72
  scan_in[6]    Metal2  1938.24  0.20  0.72
  scan_out[6]   Metal2  2184.96  0.20  0.72
  scan_in[7]    Metal2  2224.32  0.20  0.72
  scan_out[7]   Metal2  2928.48  0.20  0.72
}
foreach {name layer x width length} $scan_pin_places {
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$length / 2}]] -pin_size [list $width $length]
}

# ----------------------------------------------------------- scan and grid
# The flops are swapped before the constraints are read, so that no
# constraint holds a cell that the swap replaces.
source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops
read_constraints

source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] pdn.tcl]

report_design_area
write_stage 2_floorplan
