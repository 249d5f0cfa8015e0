# ============================================================================
# clock_references.tcl : what each clock arrival figure counts from
# ============================================================================
# A report, not a check: one corner and one constraint file a run. For
# each clock it gives the arrival at the clock port, at the input of the
# cell that the port drives (the tree's root) and at the registers that
# the port budgets refer to, as the sign-off's mean_clock_arrival selects
# them (rising-edge registers; SRAMs, clock gates and dividers left out),
# each as the mean of the early, the late and the midway arrivals.
# Arrivals count from the clock's edge at the port, where the port's own
# arrival is zero. With a driving cell on the port the timer puts the
# driver's delay on the port's net, so that it appears from the root's
# input on, and the driver's slew slows the root.
#
# It also prints the clock report's groups (flow/clock_groups.tcl), once
# with that report's late arrivals and once midway. A missing input, a
# constraint file that does not read cleanly or a clock without registers
# stops the report with an error.

proc fail {message} {
  puts "REFERENCE FAIL $message"
  exit 1
}

foreach name {REF_DEF REF_SDC REF_CORNER REF_LIBS REF_SPEF TECH_LEF SC_LEF SRAM_LEFS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(REF_DEF) $::env(REF_SDC) $::env(REF_LIBS) $::env(REF_SPEF) $::env(TECH_LEF) \
                $::env(SC_LEF) $::env(SRAM_LEFS)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
set corner $::env(REF_CORNER)
set label  [expr {[info exists ::env(REF_LABEL)] ? $::env(REF_LABEL) : [file tail $::env(REF_SDC)]}]

# ------------------------------------------------------------ design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib $::env(REF_LIBS) {
  read_liberty -corner $corner $lib
}
read_def $::env(REF_DEF)

# The sign-off's mean_clock_arrival, which the block's constraints source
# themselves and the written ones do not
source /opt/signoff/sdc.tcl

# The flow's sessions take the tree as built, which the written constraints
# of the views also assume.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $::env(REF_SDC)} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status || [regexp {Error|not found|does nothing} $messages]} {
  fail "the constraints [file tail $::env(REF_SDC)] did not read cleanly: $result"
}
set_propagated_clock [all_clocks]
read_spef $::env(REF_SPEF)

puts "REFERENCE constraints $label corner $corner"

# --------------------------------------------------------- arrivals
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value]} {
    fail "no $side arrival at [get_full_name $pin]"
  }
  return $value
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc midway_of {pin} {
  expr {([arrival $pin min] + [arrival $pin max]) / 2.0}
}

# Early, late and midway means of a list of pins, and the range of each
proc line {clock where pins {note ""}} {
  set early [lmap pin $pins { arrival $pin min }]
  set late  [lmap pin $pins { arrival $pin max }]
  set midway [lmap a $early b $late { expr {($a + $b) / 2.0} }]
  puts [format "REFERENCE %-10s %-5s %-9s %6d %8.3f %8.3f %8.3f   %.3f-%.3f %.3f-%.3f %s" $clock $::corner $where \
    [llength $pins] [mean $early] [mean $late] [mean $midway] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$midway] [tcl::mathfunc::max {*}$midway] $note]
}

puts [format "REFERENCE %-10s %-5s %-9s %6s %8s %8s %8s   %s" clock corner where pins early late midway \
  "late range, midway range"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  # The clock's source port, read at the port's inside, and the inputs of
  # the cells that the port drives: a driving cell's delay is on the wire
  # from the port to them
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set port_pin [sta::get_port_pin_error port $port]
  line $clock port [list $port_pin] [format "slew %.3f" [get_property $port_pin slew_max_rise]]
  set roots [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == input"]
  if {[llength $roots] == 0} {
    fail "no cell on the net of port [get_full_name $port]"
  }
  line $clock root_in $roots [join [lmap pin $roots { get_full_name $pin }] " "]

  # The registers of the budgets' mean
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {1 in [lmap out $outputs { sta::is_clock $out }]} {
      continue
    }
    lappend registers $pin
  }
  if {[llength $registers] == 0} {
    fail "no register of $clock"
  }
  line $clock registers $registers
  puts [format "REFERENCE %-10s %-5s mean_clock_arrival %.3f" $clock $corner [mean_clock_arrival $clock]]
}

# ------------------------------------------------------------ groups
# The clock report's groups: its own table (late arrivals) and the same
# groups at their midway arrivals
source [file join [file dirname [info script]] .. flow clock_groups.tcl]
report_clock_groups "REFERENCE late"
puts [format "REFERENCE midway %-22s %6s %8s %8s %8s" group pins min max mean]
dict for {group pins} [clock_pin_groups] {
  set midway [lmap pin $pins { midway_of $pin }]
  puts [format "REFERENCE midway %-22s %6d %8.3f %8.3f %8.3f" $group [llength $pins] \
    [tcl::mathfunc::min {*}$midway] [tcl::mathfunc::max {*}$midway] [mean $midway]]
}
puts "REFERENCE done $label corner $corner"
