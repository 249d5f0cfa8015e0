# ============================================================================
# reset_sync.tcl : sample reset asserted through its synchronizers
# ============================================================================
# The change of release 1.6 on release 1.5's routed layout and of release
# 1.7 on release 1.2's, ECO_START. There the two synchronizers of
# rst_sample_n clear their flops from the pin. After it the pin feeds the
# first flop's D and both flops take the constant high net that the first
# flop's D held, on RESET_B. Pins move between two nets in each
# synchronizer; no cell is added or moved.

source [file join $::env(FLOW_DIR) setup.tcl]

set ::clock_tree_built 1
read_db $::env(ECO_START)
set block [ord::get_db_block]

# ------------------------------------------------------------------ names
proc db_name {name} {
  string map {/ \\/ [ \\[ ] \\]} $name
}

proc find_cell {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in $::env(ECO_START)"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getInst]
}

# ------------------------------------------------------------ net tracing
# The value of a constant net: back through buffers and inverters to a tie
# cell. Anything else on the way is an error.
proc constant_of {net} {
  set invert 0
  for {set step 0} {$step < 20} {incr step} {
    set inst [driver_of $net]
    if {$inst eq "NULL"} {
      error "eco: [$net getName] has no driving cell"
    }
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_tiehi { return [expr {1 ^ $invert}] }
      sg13g2_tielo { return [expr {0 ^ $invert}] }
      sg13g2_buf_* { set net [pin_net $inst A] }
      sg13g2_inv_* { set net [pin_net $inst A]; set invert [expr {1 - $invert}] }
      default { error "eco: [$net getName] is driven by $master, not a constant" }
    }
  }
  error "eco: no tie cell within 20 cells of [$net getName]"
}

# The input port behind a net, back through buffers alone
proc port_of {net} {
  for {set step 0} {$step < 20} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst [driver_of $net]
    if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      error "eco: [$net getName] is not a buffered input port"
    }
    set net [pin_net $inst A]
  }
  error "eco: no port within 20 buffers of [$net getName]"
}

# --------------------------------------------------------- start figures
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------- the change
# Each synchronizer: its first flop's RESET_B must be on rst_sample_n, with
# the second flop's, and its D on a constant high net.
set moves {}
set touched [dict create]
foreach sync {u_sample_rst_sync u_sample_rst_ctrl_sync} {
  set first  [find_cell "$sync/meta\$_DFF_PN0_"]
  set second [find_cell "$sync/sync\$_DFF_PN0_"]
  set reset  [pin_net $first RESET_B]
  set high   [pin_net $first D]
  if {[pin_net $second RESET_B] ne $reset} {
    error "eco: $sync: the two flops are not cleared by one net"
  }
  if {[pin_net $second D] ne [pin_net $first Q]} {
    error "eco: $sync: the second flop does not follow the first"
  }
  set port [port_of $reset]
  if {$port ne "rst_sample_n"} {
    error "eco: $sync is cleared from $port, not rst_sample_n"
  }
  if {[constant_of $high] != 1} {
    error "eco: $sync: the first flop's D is not a constant high net"
  }
  puts "eco: $sync: reset [$reset getName] from $port, constant high [$high getName]"
  lappend moves [list [$first findITerm D]        $reset] \
                [list [$first findITerm RESET_B]  $high] \
                [list [$second findITerm RESET_B] $high]
  dict set touched [$reset getName] $reset
  dict set touched [$high getName] $high
}

# ------------------------------------------------------- global routing
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# ------------------------------------------------------------ connecting
foreach move $moves {
  lassign $move iterm net
  set old [$iterm getNet]
  set flags [list [$old isDoNotTouch] [$net isDoNotTouch]]
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $old setDoNotTouch [lindex $flags 0]
  $net setDoNotTouch [lindex $flags 1]
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName] to [$net getName]"
}
puts "FIGURE reset_sync_pins_moved [llength $moves]"

# --------------------------------------------------------------- routing
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental -congestion_report_file [build_file reports/reset_sync_congestion.rpt]
detailed_route -output_drc [build_file reports/reset_sync_route_drc.rpt] \
  -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1

# ----------------------------------------------------------------- checks
# The router's own checker and the antenna check must both be clean, and
# no cell may differ from the starting layout in master, place or
# orientation.
with_output_to_variable route_check {
  detailed_route -check_only -output_drc [build_file reports/reset_sync_drc.rpt]
}
puts -nonewline $route_check
set counts [regexp -all -inline {Number of violations = (\d+)} $route_check]
if {![llength $counts]} {
  error "eco: the router's check gave no violation count"
}
set markers [lindex $counts end]
set antennas [check_antennas -report_file [build_file reports/reset_sync_antenna.rpt]]

set added 0
set changed 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    puts "eco: cell $name added"
    incr added
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "eco: cell $name changed"
    incr changed
  }
}
set removed [expr {[dict size $start_cells] - ([dict size $present] - $added)}]

puts "FIGURE reset_sync_nets_touched [dict size $touched]"
puts "FIGURE reset_sync_cells_added $added"
puts "FIGURE reset_sync_cells_removed $removed"
puts "FIGURE reset_sync_cells_changed $changed"
puts "FIGURE reset_sync_router_violations $markers"
puts "FIGURE reset_sync_antenna_violations $antennas"
if {$markers != 0 || $antennas != 0 || $added != 0 || $removed != 0 || $changed != 0} {
  error "eco: $markers router violations, $antennas antenna violations, $added cells added, $removed removed, $changed changed"
}

write_stage 5_1_eco
