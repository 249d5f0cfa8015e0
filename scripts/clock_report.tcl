# ============================================================================
# clock_report.tcl : clock skew, insertion delay, slew and utilization
# ============================================================================
# One mode and one corner a run, so that every figure below is that
# corner's.

proc fail {message} {
  puts "CLOCK FAIL $message"
  exit 1
}

# Report text of a command run in the caller's scope. A command that
# fails stops the check.
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$script: $result"
  }
  return $text
}

foreach name {CLOCK_DEF CLOCK_MODE CLOCK_SDC CLOCK_CORNER CLOCK_LIBS TECH_LEF SC_LEF SRAM_LEFS RC_TCL RCX_RULES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? [string trim $::env(CLOCK_SPEF)] : ""}]
foreach path [concat $::env(CLOCK_DEF) $::env(CLOCK_SDC) $::env(CLOCK_LIBS) $::env(TECH_LEF) $::env(SC_LEF) \
                $::env(SRAM_LEFS) $::env(RC_TCL) $::env(RCX_RULES) $spef] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

# ------------------------------------------------------------ design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib $::env(CLOCK_LIBS) {
  read_liberty -corner $corner $lib
}
read_def $::env(CLOCK_DEF)

# ------------------------------------------------------- constraints
# Every -clock_path slew limit is noted on its way into the timer.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
    set clocks [lmap clock [lindex $args end] { get_name $clock }]
    lappend ::clock_slew_limits [list $value $clocks]
  }
  sdc_set_max_transition {*}$args
}
set sdc_messages [capture {read_sdc $::env(CLOCK_SDC)}]
puts -nonewline $sdc_messages
if {[regexp {Error|not found} $sdc_messages]} {
  fail "the constraints of mode $mode did not read cleanly"
}
if {[llength [all_clocks]] == 0} {
  fail "mode $mode defines no clock"
}
set_propagated_clock [all_clocks]

# -------------------------------------------------------- parasitics
source $::env(RC_TCL)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, as the layout has no routing"
}
puts "CLOCK mode $mode corner $corner, parasitics $parasitics"

# ------------------------------------------------------- utilization
# Standard cells and macros over the core, fill left out
set area [capture {report_design_area}]
if {![regexp {Design area ([0-9.]+) \S+ ([0-9.]+)% utilization} $area -> design_area design_utilization]} {
  fail "no design area report"
}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $size}]
  }
}
if {$core_area <= 0.0} {
  fail "the layout has no core area"
}
puts [format "CLOCK utilization %.1f%% of a %.0f um2 core: cells %.0f um2, macros %.0f um2 (timer's report %.1f%%)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area $cell_area $macro_area $design_utilization]

# ------------------------------------------------- skew and latency
# Latency is the insertion delay from the clock port to each register's
# clock pin, so max less min is the skew over all registers. The setup and
# hold skews are those of the worst timed paths.
proc path_skews {kind} {
  set text [capture {report_clock_skew -$kind}]
  set skews {}
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      set clock $name
    } elseif {[regexp {([-0-9.]+) (?:setup|hold) skew} $line -> skew] && $clock ne ""} {
      dict set skews $clock $skew
    }
  }
  return $skews
}
set setup_skews [path_skews setup]
set hold_skews  [path_skews hold]

puts [format "%-12s %-10s %9s %12s %12s %9s %11s %10s" clock edge registers latency_min latency_max skew setup_skew hold_skew]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set registers [llength [all_registers -clock $clock -cells]]
  set text [capture {report_clock_latency -clocks $clock}]
  set edges 0
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> } $line -> name]} {
      set edge $name
      set low ""
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> low high]} {
    } elseif {[regexp {^\s*([-0-9.]+)\s+skew$} $line -> skew] && $edge ne "" && $low ne ""} {
      set setup_skew [expr {[dict exists $setup_skews $clock] ? [dict get $setup_skews $clock] : "-"}]
      set hold_skew  [expr {[dict exists $hold_skews $clock] ? [dict get $hold_skews $clock] : "-"}]
      puts [format "%-12s %-10s %9d %12.3f %12.3f %9.3f %11s %10s" $clock $edge $registers $low $high $skew \
        $setup_skew $hold_skew]
      incr edges
      set edge ""
    }
  }
  if {$edges == 0} {
    fail "no latency report of $clock in mode $mode"
  }
}

# ------------------------------------------------ latency by group
# The always-on registers of each clock, the registers behind each clock
# gate, the gates' own clock pins and the SRAM clock pins
source [file join [file dirname [info script]] .. flow clock_groups.tcl]
report_clock_groups "CLOCK group"

# -------------------------------------------------------- clock slew
# Every pin of the clock network, found by a walk from the clock's source
# through buffers, inverters, clock gates and muxes. The walk stops at any
# other cell, so the clock pins of registers, latches and macros end it.
proc clock_network_pins {clock} {
  set found {}
  set pending {}
  foreach source [get_property [get_clocks $clock] sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no net on the source of $clock"
    }
    lappend pending [get_nets [[$bterm getNet] getName]]
  }
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lappend found $pin
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -quiet -of_objects $cell]
      set passes [expr {$master ne "" && ([get_property $master is_buffer] || [get_property $master is_inverter])}]
      if {!$passes && ![regexp {lgcp|mux} [get_property $cell ref_name]]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found $output
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && $next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

if {[llength $clock_slew_limits] == 0} {
  puts "CLOCK slew not applicable: no set_max_transition -clock_path in mode $mode"
  puts "CLOCK PASS mode $mode corner $corner"
  exit 0
}

set over 0
foreach entry $clock_slew_limits {
  lassign $entry limit clocks
  foreach clock $clocks {
    set pins [clock_network_pins $clock]
    set clock_pins 0
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      if {[get_property $pin is_register_clock]} {
        incr clock_pins
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        incr over
        if {$over <= 20} {
          puts [format "CLOCK FAIL slew %.3f ns at %s, over %.3f ns" $slew [get_full_name $pin] $limit]
        }
      }
    }
    if {$clock_pins == 0} {
      fail "no register clock pin found in the network of $clock"
    }
    puts [format "CLOCK slew of %s limit %.3f ns: %d pins, %d of them register clock pins, worst %.3f ns at %s" \
      $clock $limit [llength $pins] $clock_pins $worst $worst_pin]
  }
}
if {$over > 0} {
  fail "$over clock network pins over their slew limit in mode $mode at corner $corner"
}
puts "CLOCK PASS mode $mode corner $corner"
