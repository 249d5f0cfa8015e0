# ============================================================================
# clear_timing.tcl : slack of the paths through the used spares
# ============================================================================

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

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
source [file join $::env(FLOW_DIR) corners.tcl]

# ------------------------------------------------------------ parasitics
# The typical corner reads the nominal extraction, as sign-off does
read_db [build_file 6_final.odb]
set spef [build_file [expr {$corner eq "typ" ? "final.spef" : "final_$corner.spef"}]]
read_spef $spef
set ::clock_tree_built 1
read_mode_constraints $::env(TIMING_SDC)
read_spef $spef

# ----------------------------------------------------------- used spares
# A spare is used when its output drives a net. Tie cells always do.
set outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] && $kind ne "tie"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {![llength $outputs]} {
  error "clear_timing: no used spare in the layout"
}

# ----------------------------------------------------------------- report
set report [build_file reports/clear_paths_${mode}_$corner.rpt]
set handle [open $report.new w]
puts $handle [format "%-24s %10s %10s" output setup_ns hold_ns]
set worst_setup 1e9
set worst_hold  1e9
foreach pin [lsort $outputs] {
  set setup [get_property [get_pins $pin] slack_max]
  set hold  [get_property [get_pins $pin] slack_min]
  puts $handle [format "%-24s %10.4f %10.4f" $pin $setup $hold]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold  [expr {min($worst_hold, $hold)}]
}
close $handle
report_checks -path_delay max -through [get_pins $outputs] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 >> $report.new
report_checks -path_delay min -through [get_pins $outputs] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 >> $report.new
file rename -force $report.new $report

puts "FIGURE clear_paths_${mode}_${corner}_spares [llength $outputs]"
puts "FIGURE clear_paths_${mode}_${corner}_setup_ns [format %.4f $worst_setup]"
puts "FIGURE clear_paths_${mode}_${corner}_hold_ns [format %.4f $worst_hold]"
