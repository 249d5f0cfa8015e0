# ============================================================================
# views.tcl : hand-off views of the routed block at one corner
# ============================================================================

# One corner a session, since with several loaded a timing view takes the
# slow corner's clock-to-output at every corner.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

set_thread_count $::env(PNR_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb

# ------------------------------------------------------------ constraints
# The view's constraints leave out the neighbours' driving cells, which name
# the slow library and would enter every arc of the model.
set ::clock_tree_built 1
read_sdc $views/constraints/iqcal_func.sdc
set_propagated_clock [all_clocks]
source $::env(RC_TCL)

# -------------------------------------------------------------- extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN_NAME)_$corner.spef
read_spef $views/$::env(DESIGN_NAME)_$corner.spef

# ------------------------------------------------------------------ views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  write_sdc -map_hpins $views/$::env(DESIGN_NAME)_func.sdc
}
