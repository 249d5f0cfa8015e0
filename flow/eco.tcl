# ============================================================================
# eco.tcl : timing repair of the routed layout at sign-off conditions
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
read_db [build_file 5_route.odb]

# ------------------------------------------------------------- parasitics
# eco_slow.spef and eco_fast.spef come from extract.tcl on 5_route.def
read_corner_spefs eco 1

# ------------------------------------------------------------------ modes
# Both modes at both corners, so that repair sees the shift mode's hold
# paths (resets and scan) beside the functional ones. Parasitics, then
# constraints, then parasitics again, as in the final stage.
set_mode func
read_constraints
add_shift_mode
read_corner_spefs eco 1
report_scene_slacks eco_before

proc worst_of_scenes {side} {
  set worst 1e9
  foreach {name scene} $::mode_scenes {
    set worst [expr {min($worst, [worst_slack -$side -scene $scene])}]
  }
  return $worst
}

# ----------------------------------------------------------------- repair
# The margins are sign-off's bars, since the timer here reads the layout as
# sign-off does. Without a miss the layout is left exactly as routed.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set missed [expr {[worst_of_scenes max] < $setup_margin || [worst_of_scenes min] < $hold_margin}]

set block [ord::get_db_block]

# Cells that stand as routed are locked while new and resized ones are
# legalized, so that the router has only their nets to mend.
proc legalize_changed {masters} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

set added   {}
set resized {}
set removed 0
set rerouted [dict create]

if {$missed} {
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}$hold_tool_options
  legalize_changed $before

  # Changed cells and the nets on their pins
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
      lappend added $name
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  foreach name [dict keys $before] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }

  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Repair also takes the wires off the nets that it joins or splits
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set rerouted [$net getName] $net
    }
  }
  global_route -end_incremental -congestion_report_file [build_file reports/eco_congestion.rpt]
  detailed_route -output_drc [build_file reports/eco_route_drc.rpt] \
    -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1

  # Rerouted nets can break antenna rules again
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  for {set round 0} {$round < $::env(ANTENNA_ITERATIONS) && [check_antennas] > 0} {incr round} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    legalize_changed $masters
    detailed_route -output_drc [build_file reports/eco_route_drc.rpt] \
      -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# Repaired nets are timed on the router's estimates here, the others on
# their extracted parasitics. The final stage extracts the whole layout.
report_scene_slacks eco_after

# ----------------------------------------------------------------- checks
# The router's own checker and the antenna check must both be clean, or
# the stage fails and writes no database.
with_output_to_variable route_check {
  detailed_route -check_only -output_drc [build_file reports/eco_drc.rpt]
}
puts -nonewline $route_check
set counts [regexp -all -inline {Number of violations = (\d+)} $route_check]
if {![llength $counts]} {
  error "eco: the router's check gave no violation count"
}
set markers [lindex $counts end]
set antennas [check_antennas -report_file [build_file reports/eco_antenna.rpt]]
if {$markers != 0 || $antennas != 0} {
  error "eco: $markers router violations and $antennas antenna violations after the repair"
}

puts "FIGURE eco_cells_added [llength $added]"
puts "FIGURE eco_cells_resized [llength $resized]"
puts "FIGURE eco_cells_removed $removed"
puts "FIGURE eco_nets_rerouted [dict size $rerouted]"
puts "FIGURE eco_router_violations $markers"
puts "FIGURE eco_antenna_violations $antennas"

write_stage 5_1_eco
