# ============================================================================
# clock_groups.tcl : clock latency by group, and taps on the tree
# ============================================================================

# Clock pins by group, found by a walk of each clock's network from its
# port through buffers and inverters. The registers behind a clock gate
# form a group named after the gate, the gates' own clock pins form the
# group "gates", and the SRAM clock pins the group "SRAM". Registers that
# no gate reaches are grouped by clock.
proc clock_pin_groups {} {
  set groups [dict create]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
      lappend pending [get_name $clock] [get_nets [[$bterm getNet] getName]]
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending group net]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -quiet -of_objects $cell]
      if {$master ni {"" NULL} && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
        set next $group
      } elseif {[get_property $cell is_clock_gate]} {
        dict lappend groups gates $pin
        set next [regsub {/u_cell$} [get_full_name $cell] {}]
      } else {
        dict lappend groups [expr {[get_property $cell is_memory] ? "SRAM" : $group}] $pin
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ni {"" NULL}} {
          lappend pending $next $output_net
        }
      }
    }
  }
  return $groups
}

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  expr {[string is double -strict $arrival] ? $arrival : 0.0}
}

# Count, latency range, mean and spread of each group at the loaded
# corner. Lines start with the given prefix, so that a log can be searched.
proc report_clock_groups {prefix} {
  puts [format "%s %-22s %6s %8s %8s %8s %8s" $prefix group pins min max mean skew]
  dict for {group pins} [clock_pin_groups] {
    set arrivals [lmap pin $pins {pin_arrival $pin}]
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%s %-22s %6d %8.3f %8.3f %8.3f %8.3f" $prefix $group [llength $pins] $low $high $mean \
      [expr {$high - $low}]]
  }
}

# Hangs clock pins on a built tree through a tap buffer of their own at
# (x, y). The buffer is fed from the net of the tree below root whose
# arrival, plus the buffer's delay, comes nearest the target, and then
# from the nearest of such nets. Nets that already drive the fanout limit
# are passed over.
proc hang_on_tree {name pins root target x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUF)]
  set best $root
  set best_cost Inf
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets candidate]
    set driver [$candidate getFirstOutput]
    if {$driver ne "NULL" && [llength [$candidate getITerms]] <= $::env(CTS_CLUSTER_SIZE)} {
      set arrival [pin_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
      set box [[$driver getInst] getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      set cost [expr {abs($arrival + $::env(CLOCK_TAP_DELAY) - $target) + 1e-4 * $distance / 1000.0}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $candidate
      }
    }
    foreach load [$candidate getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }

  set buffer [odb::dbInst_create $block $master "${name}_buf"]
  set leaf   [odb::dbNet_create $block $name]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $leaf
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $leaf
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
