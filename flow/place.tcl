# ============================================================================
# place.tcl : port buffers, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The constraints are read with the stage, now that they can name the
# lockup latches
read_stage 3_2_spares

# ----------------------------------------------------------- constraints
# Every endpoint must be timed, scan inputs included now that they are
# stitched, so the stage stops here rather than go on untimed.
with_output_to_variable untimed {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
}
if {[string trim $untimed] ne ""} {
  puts $untimed
  error "place: the constraints leave endpoints or clocks untimed"
}

# -------------------------------------------------- repair and legalize
# Every switching port gets its own buffer, so the neighbours see one known
# load and driver. Ports held by case analysis are left as they are.
buffer_ports -inputs -outputs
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
