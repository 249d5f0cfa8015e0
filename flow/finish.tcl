# ============================================================================
# finish.tcl : extraction, final timing and the layout views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_stage 5_route

# ------------------------------------------------------------- extraction
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage final
check_antennas -report_file [build_file reports/final_antenna.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------ views
write_stage 6_final
write_def [build_file final.def]
write_verilog -remove_cells $::env(FILL_CELLS) [build_file final.v]
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) [build_file final.pg.v]
write_spef [build_file final.spef]
