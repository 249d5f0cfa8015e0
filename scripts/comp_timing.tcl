# ============================================================================
# comp_timing.tcl : compensator setup slack on the routed layout
# ============================================================================
# Times every path that starts or ends at a compensator register, ports
# included, at the slow corner of the functional mode, with the extracted
# parasitics and the port budgets counted from the built tree.

proc fail {message} {
  puts "COMP FAIL $message"
  exit 1
}

foreach name {COMP_DEF COMP_SDC COMP_SPEF COMP_LIBS TECH_LEF SC_LEF SRAM_LEFS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(COMP_DEF) $::env(COMP_SDC) $::env(COMP_SPEF) $::env(COMP_LIBS) \
                $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEFS)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# ------------------------------------------------------------ design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(COMP_LIBS) {
  read_liberty $lib
}
read_def $::env(COMP_DEF)

# ------------------------------------------------------- constraints
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $::env(COMP_SDC)} result]
set messages [sta::redirect_string_end]
if {$status || [regexp {Error|not found} $messages]} {
  fail "constraints did not read cleanly: $result $messages"
}
set_propagated_clock [all_clocks]
read_spef $::env(COMP_SPEF)

# ---------------------------------------------------------- registers
set registers {}
foreach cell [all_registers -cells] {
  if {[string match u_comp/* [get_full_name $cell]]} {
    lappend registers $cell
  }
}
if {[llength $registers] < 100} {
  fail "only [llength $registers] compensator registers found"
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  if {[string match u_comp/* [get_full_name $pin]]} {
    lappend data_pins $pin
  }
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_comp/* [get_full_name $pin]]} {
    lappend clock_pins $pin
  }
}
if {[llength $data_pins] == 0 || [llength $clock_pins] == 0} {
  fail "no data or clock pins found on the compensator registers"
}

# ------------------------------------------------------------ slack
set worst {}
foreach {label option pins} [list into -to $data_pins out_of -from $clock_pins] {
  set paths [find_timing_paths $option $pins -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no timed path $label the compensator registers"
  }
  # One path comes back for each path group: keep the worst of them
  set slack {}
  foreach path $paths {
    set path_slack [get_property $path slack]
    if {$slack eq {} || $path_slack < $slack} {
      set slack $path_slack
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  puts [format "COMP worst setup slack %s the registers %.3f ns at %s" $label $slack $end]
  lappend worst $slack
}
set worst [tcl::mathfunc::min {*}$worst]
puts [format "FIGURE comp_setup_slack_ns %.3f" $worst]
puts [format "FIGURE comp_registers %d" [llength $registers]]
if {$worst < 0.0} {
  fail [format "compensator setup slack %.3f ns at the slow corner" $worst]
}
puts [format "COMP PASS every path of the %d compensator registers meets setup at the slow corner, worst %.3f ns" \
        [llength $registers] $worst]
