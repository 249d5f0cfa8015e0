# ============================================================================
# setup.tcl : libraries, corners, wire RC and cell restrictions
# ============================================================================

set_thread_count $::env(PNR_THREADS)

# ------------------------------------------------------------ technology
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

# --------------------------------------------------------------- corners
# Setup is closed at the slow corner, hold at the slow and fast ones.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# ------------------------------------------------------------ tool hooks
# Options that only the installed router takes stand in the tool folder,
# so these scripts keep to the common command set.
set cts_tool_options {}
set hold_tool_options {}
if {[file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# ----------------------------------------------------------------- procs
proc build_file {name} {
  file join $::env(BUILD_DIR) $name
}

proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no CoreSite in the libraries"
}

# A constraint that matches no object is an error, not a warning, so that
# a renamed register can never drop its exception unseen.
proc read_constraints {} {
  with_output_to_variable messages {
    read_sdc $::env(FLOW_SDC)
  }
  puts -nonewline $messages
  if {$::env(SDC_STRICT) && [regexp {not found|does nothing} $messages]} {
    error "constraints: [regexp -all {not found|does nothing} $messages] constraints match nothing"
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  set derate $::env(OCV_DERATE)
  set_timing_derate -early [expr {1.0 - $derate}]
  set_timing_derate -late  [expr {1.0 + $derate}]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Stages behind the clock tree set clock_tree_built first, so that the port
# budgets count from the mean clock arrival of the built tree.
proc read_stage {name} {
  read_db [build_file $name.odb]
  read_constraints
}

proc write_stage {name} {
  write_db  [build_file $name.odb]
  write_def [build_file $name.def]
  write_verilog [build_file $name.v]
}

# Setup at the slow corner, hold at both, cells and utilization
proc report_stage {name} {
  set report [build_file reports/$name.timing.rpt]
  file mkdir [file dirname $report]
  report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $report
  report_checks -path_delay min -corner fast -group_path_count 5 >> $report
  report_checks -path_delay min -corner slow -group_path_count 5 >> $report
  report_design_area >> $report

  with_output_to_variable text {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
  }
  regexp {worst slack max (\S+)} $text -> wns
  regexp {tns max (\S+)} $text -> tns
  regexp {worst slack min (\S+)} $text -> hold
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  puts "FIGURE ${name}_wns_ns $wns"
  puts "FIGURE ${name}_tns_ns $tns"
  puts "FIGURE ${name}_hold_wns_ns $hold"
  puts "FIGURE ${name}_cells $cells"
  report_design_area
}
