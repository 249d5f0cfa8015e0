# ============================================================================
# finish.tcl : extraction, final timing and the layout views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_stage 5_route

# ------------------------------------------------------------- extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [build_file final.spef]
read_spef [build_file final.spef]
report_stage final
check_antennas -report_file [build_file reports/final_antenna.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ---------------------------------------------------------------- IR drop
# The chip feeds the block only at the south ends of its TopMetal1 straps,
# since TopMetal2 above it belongs to the analog neighbour's supply.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {net volts} {VDD 1.08 VSS 0.0} {
  set sources [build_file reports/ir_sources_$net.csv]
  set handle [open $sources w]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1" && [$shape yMin] == 0} {
        set x     [expr {double([$shape xMin] + [$shape xMax]) / 2 / $dbu}]
        set width [expr {double([$shape dx]) / $dbu}]
        puts $handle [format "%.3f, %.3f, %.3f, %.2f" $x [expr {$width / 2}] $width $volts]
      }
    }
  }
  close $handle
  with_output_to_variable drop {
    analyze_power_grid -net $net -corner slow -vsrc $sources
  }
  puts $drop
  if {![regexp {Percentage drop\s*:\s*(\S+)} $drop -> percent] || $percent > $::env(IR_DROP_LIMIT)} {
    error "finish: static drop on $net over $::env(IR_DROP_LIMIT)% or not reported"
  }
  puts "FIGURE ir_drop_${net}_pct $percent"
}

# ------------------------------------------------------------------ views
write_stage 6_final
write_def [build_file final.def]
write_verilog -remove_cells $::env(FILL_CELLS) [build_file final.v]
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) [build_file final.pg.v]
