# ============================================================================
# final_timing.tcl : final timing of one mode at one corner
# ============================================================================

# One mode and corner a session, as sign-off times them. With several
# corners loaded, the port budgets would count from a register clocked
# near the mean at all of them, which differs at each from its own mean.
set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set name   [expr {[info exists ::env(TIMING_NAME)] ? $::env(TIMING_NAME) : "final"}]

set_thread_count $::env(PNR_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}

proc build_file {name} {
  file join $::env(BUILD_DIR) $name
}
source [file join [file dirname [info script]] corners.tcl]

read_db [build_file 6_final.odb]
set spef [build_file final_$corner.spef]
read_spef $spef

# ------------------------------------------------------------ constraints
set ::clock_tree_built 1
read_mode_constraints $::env(TIMING_SDC)
read_spef $spef

# Spare cells' outputs have no net, so they alone may go without parasitics
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> bare pins partly]} {
  error "final_timing: no parasitic annotation report\n$annotation"
}
set spare_outputs 0
foreach pin [string trim $pins] {
  lassign [split $pin /] inst_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if {[llength [split $pin /]] == 2 && [regexp {^spare_\d+_[a-z0-9]+_\d+$} $inst_name] && $inst ne "NULL"
      && [[$inst findITerm [lindex [split $pin /] 1]] getNet] eq "NULL"} {
    incr spare_outputs
  }
}
if {$bare != [llength [string trim $pins]] || $bare - $spare_outputs + $partly > 0} {
  error "final_timing: nets without parasitics\n$annotation"
}
puts "final_timing: every net annotated, $spare_outputs spare outputs without a net"

# ----------------------------------------------------------------- report
set report [build_file reports/${name}_${mode}_$corner.timing.rpt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $report.new
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report.new
file rename -force $report.new $report

puts "FIGURE ${name}_${mode}_${corner}_setup_ns [format %.4f [worst_slack -max]]"
puts "FIGURE ${name}_${mode}_${corner}_hold_ns [format %.4f [worst_slack -min]]"
