# ============================================================================
# measure_slices.tcl : slice registers against their scripted places
# ============================================================================

set def_file [expr {[info exists ::env(SLICE_DEF)] ? $::env(SLICE_DEF) : "$::env(BUILD_DIR)/final.def"}]
set scripted [expr {[info exists ::env(SLICE_FILE)] ? $::env(SLICE_FILE) : "$::env(BUILD_DIR)/slices.txt"}]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set row_h [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Each register must lie within two rows of its scripted origin, both ways
set limit [expr {2 * $row_h}]
set handle [open $scripted]
set count 0
set misses 0
set worst 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line] name x y
  incr count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "MISS $name: not in the layout"
    incr misses
    continue
  }
  lassign [$inst getLocation] at_x at_y
  set dx [expr {abs(double($at_x) / $dbu - $x)}]
  set dy [expr {abs(double($at_y) / $dbu - $y)}]
  set worst [expr {max($worst, $dx, $dy)}]
  if {$dx > $limit || $dy > $limit} {
    puts [format "MISS %s: %.2f um across, %.2f um up from %.2f %.2f" $name $dx $dy $x $y]
    incr misses
  }
}
close $handle

puts [format "FIGURE slice_registers %d" $count]
puts [format "FIGURE slice_misses %d" $misses]
puts [format "FIGURE slice_worst_offset_um %.2f" $worst]
if {$count < 24 || $misses > 0} {
  puts "measure_slices: $misses of $count slice registers beyond two rows ([format %.2f $limit] um) in $def_file"
  exit 1
}
puts "measure_slices: all $count slice registers within two rows of their scripted places in $def_file"
