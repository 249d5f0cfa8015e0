# ============================================================================
# place.tcl : global placement, scan stitching, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_stage 2_floorplan

# -------------------------------------------------------- global placement
# Timing-driven placement also buffers the scan enable, which reaches every
# flop since the swap, into a tree within the fanout limit.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# ------------------------------------------------------------- scan chains
stitch_scan_chains
constrain_lockups

# ----------------------------------------------------------- constraints
# Every endpoint must be timed, scan inputs included now that they are
# stitched, so the stage stops here rather than go on untimed. The scan
# inputs behind lockup latches are the only ones left out, on purpose.
set lockup_ends [lockup_scan_inputs]
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
}
set untimed {}
foreach line [split $report "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && $pin ni $lockup_ends} {
    lappend untimed $pin
  } elseif {[regexp {^Warning} $line] && ![regexp {unconstrained endpoints} $line]} {
    lappend untimed $line
  }
}
if {[llength $untimed] > 0} {
  puts [join $untimed "\n"]
  error "place: the constraints leave [llength $untimed] endpoints or clocks untimed"
}
puts "place: every endpoint is timed but [llength $lockup_ends] scan inputs behind lockup latches"

# -------------------------------------------------- repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------- supplies
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_stage place
write_stage 3_place
