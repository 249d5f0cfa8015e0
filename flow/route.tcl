# ============================================================================
# route.tcl : global routing, repair, antennas and detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_stage 4_cts

# ---------------------------------------------------------- global route
# Metal2 and Metal3 carry most short wires and the pin access, so the
# global router keeps more of their tracks for the detailed router.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -congestion_report_file [build_file reports/route_congestion.rpt] -verbose

# ---------------------------------------------------------------- repair
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_tool_options
detailed_placement
global_route -end_incremental -congestion_report_file [build_file reports/route_congestion_repair.rpt]

estimate_parasitics -global_routing
report_stage groute

# -------------------------------------------------------------- antennas
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------- fill
# Fillers go in ahead of the detailed route, which then routes around them.
# Decap cells are left out, since they break the kit's rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# --------------------------------------------------------- detailed route
detailed_route -output_drc [build_file reports/route_drc.rpt] \
  -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
check_antennas -report_file [build_file reports/route_antenna.rpt]

write_stage 5_route
