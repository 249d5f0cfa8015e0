# ============================================================================
# clear_cmd.tcl : release 1.5 CLEAR command on the spare cells
# ============================================================================

source [file join $::env(FLOW_DIR) setup.tcl]
source [file join $::env(FLOW_DIR) spare_cells.tcl]

set ::clock_tree_built 1
read_db $::env(ECO_START)
set block [ord::get_db_block]

# ------------------------------------------------------------------ names
# Synthesis names a cell u_solver/done$_DFFE_PP0P_, and the database escapes
# the level separator and the brackets.
proc db_name {name} {
  string map {/ \\/ [ \\[ ] \\]} $name
}

proc find_cell {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in release 1.4"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name in release 1.4"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    error "eco: [$net getName] has no driver"
  }
  return $iterm
}

# --------------------------------------------------------- start figures
# Every cell, fill included, with its master, place and orientation
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------- release 1.4 nets
# Registers and the clock gate are found by name, their nets by pin. Two
# decodes of the register file have no register behind them, so they are
# named by release 1.4's nets and checked by the cells around them.
set busy     [pin_net [find_cell {u_solver/busy$_DFFE_PP0P_}] Q]
set wdata5   [pin_net [find_cell {u_regport/port_wdata[5]$_DFFE_PP_}] Q]
set req_sync [pin_net [find_cell {u_regs/u_req_sync/q$_DFF_PP0_}] Q]
set gate_pin [[find_cell u_solver_cg/u_cell] findITerm GATE]
set gate_old [$gate_pin getNet]

# The START pulse is NOR(not wdata[0], busy, not ctrl_write), so its third
# input is the inverted CTRL write strobe.
set start_next [driver_of [pin_net [find_cell {u_regs/cal_start$_DFF_PP0_}] D]]
set start_gate [$start_next getInst]
if {[[$start_gate getMaster] getName] ne "sg13g2_nor3_1"} {
  error "eco: the START pulse is not a nor3 in release 1.4"
}
set ctrl_write_n ""
foreach pin {A B C} {
  set net [pin_net $start_gate $pin]
  if {$net eq $busy} {
    continue
  }
  set source [[driver_of $net] getInst]
  if {[[$source getMaster] getName] eq "sg13g2_nand2_1"} {
    set ctrl_write_n $net
  }
}
if {$ctrl_write_n eq ""} {
  error "eco: no CTRL write strobe at the START pulse"
}

# The access strobe (request synchronized and not yet acknowledged), and
# the ID address decode of the read mux
set access [find_net u_regs/_0003_]
if {[[[driver_of $access] getInst] findITerm B_N] eq "NULL"
    || [[[[driver_of $access] getInst] findITerm B_N] getNet] ne $req_sync} {
  error "eco: u_regs/_0003_ is not the access strobe"
}
set id_select [find_net u_regs/_0328_]

puts "eco: CTRL write strobe (inverted) [$ctrl_write_n getName], access [$access getName], ID select [$id_select getName]"

# ------------------------------------------------------------- the change
# Each gate: name, kind, its inputs by pin, and its output. An output is a
# new net, or a register pin that leaves its old net for the new one.
#   clear      = ctrl_write and wdata[5] and not busy
#   GATE'      = GATE or clear
#   status D'  = D and not clear
#   rdata[8] D'= D and not (access and ID select)
#   rdata[9] D'= D or (access and ID select)
set status_registers {
  {u_solver/done$_DFFE_PP0P_}      done
  {u_solver/error$_DFFE_PP0P_}     error
  {u_solver/errcode[0]$_DFFE_PP0P_} errcode0
  {u_solver/errcode[1]$_DFFE_PP0P_} errcode1
  {u_solver/errcode[2]$_DFFE_PP0P_} errcode2
  {u_solver/errcode[3]$_DFFE_PP0P_} errcode3
}

set gates {}
proc gate {name kind inputs output} {
  lappend ::gates [list $name $kind $inputs $output]
}

gate idle_write    nor2  [list A $ctrl_write_n B $busy]     {net idle_write}
gate clear_n       nand2 {A idle_write B wdata5}            {net clear_n}
gate clear         inv   {A clear_n}                        {net clear}
gate gate_old_n    inv   [list A $gate_old]                 {net gate_old_n}
gate gate_enable   nand2 {A gate_old_n B clear_n}           [list pin $gate_pin]

foreach {register label} $status_registers {
  set flop [find_cell $register]
  gate ${label}_old_n inv  [list A [pin_net $flop D]]        [list net ${label}_old_n]
  gate ${label}_next  nor2 [list A ${label}_old_n B clear]   [list pin [$flop findITerm D]]
}

set rdata8 [find_cell {u_regs/port_rdata[8]$_DFFE_PP_}]
set rdata9 [find_cell {u_regs/port_rdata[9]$_DFFE_PP_}]
gate id_read_n     nand2 [list A $access B $id_select]      {net id_read_n}
gate id_read       inv   {A id_read_n}                      {net id_read}
gate rdata8_old_n  inv   [list A [pin_net $rdata8 D]]       {net rdata8_old_n}
gate rdata8_next   nor2  {A rdata8_old_n B id_read}         [list pin [$rdata8 findITerm D]]
gate rdata9_old_n  inv   [list A [pin_net $rdata9 D]]       {net rdata9_old_n}
gate rdata9_next   nand2 {A rdata9_old_n B id_read_n}       [list pin [$rdata9 findITerm D]]

set named [dict create wdata5 $wdata5]
puts "eco: [llength $gates] gates"

# --------------------------------------------------------------- mapping
# Gates are mapped from the registers back to their sources, each onto the
# free spare of its kind that is nearest to its loads in sum.
proc centre_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set free [dict create]
foreach inst [$block getInsts] {
  set kind [spare_kind $inst]
  if {$kind ne "" && $kind ne "tie"} {
    dict lappend free $kind $inst
  }
}

set mapped [dict create]
set places [dict create]
set loads  [dict create]
foreach spec $gates {
  lassign $spec name kind inputs output
  if {[lindex $output 0] eq "pin"} {
    dict lappend loads $name [centre_of [lindex $output 1]]
  }
}

set report {}
foreach spec [lreverse $gates] {
  lassign $spec name kind inputs output
  if {![dict exists $loads $name]} {
    error "eco: gate $name has no load"
  }
  set best ""
  set best_sum 1e18
  foreach inst [dict get $free $kind] {
    lassign [inst_centre $inst] x y
    set sum 0
    foreach point [dict get $loads $name] {
      set sum [expr {$sum + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$sum < $best_sum} {
      set best $inst
      set best_sum $sum
    }
  }
  if {$best eq ""} {
    error "eco: no free $kind spare for $name"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set mapped $name $best
  foreach {pin source} $inputs {
    if {[dict exists $loads $source] || [lsearch -index 0 $gates $source] >= 0} {
      dict lappend loads $source [centre_of [$best findITerm $pin]]
    }
  }
  lappend report [list $name $kind [$best getName] [spare_cluster $best] \
                    [expr {$best_sum / 1000.0}] [llength [dict get $loads $name]]]
}

# ------------------------------------------------------- global routing
# The incremental route starts from the layout as it stands, so that the
# nets changed below are the ones it routes again.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# ------------------------------------------------------------ connecting
# A used spare leaves dont_touch, and its inputs leave their tie nets. The
# tie nets keep dont_touch once the pins are off them.
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

set outputs [dict create]
foreach spec $gates {
  lassign $spec name kind inputs output
  set inst [dict get $mapped $name]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm Y]
  if {[lindex $output 0] eq "net"} {
    set net [odb::dbNet_create $block [db_name "eco_[lindex $output 1]"]]
    if {$net eq "NULL"} {
      error "eco: net eco_[lindex $output 1] exists already"
    }
  } else {
    set load [lindex $output 1]
    set old [$load getNet]
    set net [odb::dbNet_create $block [db_name "eco_$name"]]
    $load disconnect
    $load connect $net
    touch $old
  }
  $iterm connect $net
  dict set outputs $name $net
  touch $net
}

foreach spec $gates {
  lassign $spec name kind inputs output
  set inst [dict get $mapped $name]
  foreach {pin source} $inputs {
    if {[dict exists $outputs $source]} {
      set net [dict get $outputs $source]
    } elseif {[dict exists $named $source]} {
      set net [dict get $named $source]
    } else {
      set net $source
    }
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_*_low_* [$tie getName]]} {
      error "eco: [$inst getName]/$pin is not on a tie net"
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    touch $tie
    touch $net
  }
}

# Every input of a used spare must now be functional
foreach name [dict keys $mapped] {
  foreach iterm [[dict get $mapped $name] getITerms] {
    if {[$iterm isInputSignal] && [string match spare_*_low_* [[$iterm getNet] getName]]} {
      error "eco: [[dict get $mapped $name] getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}

puts ""
puts "ECO gates on spare cells"
puts [format "  %-16s %-6s %-18s %8s %12s %6s" gate kind spare cluster to_loads_um loads]
foreach row [lreverse $report] {
  lassign $row name kind spare cluster distance count
  puts [format "  %-16s %-6s %-18s %8s %12.1f %6d" $name $kind $spare $cluster $distance $count]
  puts "FIGURE eco_gate $name $kind $spare $cluster [format %.1f $distance]"
}
puts ""

# --------------------------------------------------------------- routing
# Only the nets whose pins changed lose their wires. The router joins them
# again on Metal2 to Metal5 and leaves every other wire as it can.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental -congestion_report_file [build_file reports/clear_cmd_congestion.rpt]
detailed_route -output_drc [build_file reports/clear_cmd_route_drc.rpt] \
  -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1

# ----------------------------------------------------------------- checks
# The router's own checker and the antenna check must both be clean, and
# no cell may differ from release 1.4 in master, place or orientation.
with_output_to_variable route_check {
  detailed_route -check_only -output_drc [build_file reports/clear_cmd_drc.rpt]
}
puts -nonewline $route_check
set counts [regexp -all -inline {Number of violations = (\d+)} $route_check]
if {![llength $counts]} {
  error "eco: the router's check gave no violation count"
}
set markers [lindex $counts end]
set antennas [check_antennas -report_file [build_file reports/clear_cmd_antenna.rpt]]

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

puts "FIGURE clear_cmd_gates [llength $gates]"
puts "FIGURE clear_cmd_nets_touched [dict size $touched]"
puts "FIGURE clear_cmd_cells_added $added"
puts "FIGURE clear_cmd_cells_removed $removed"
puts "FIGURE clear_cmd_cells_changed $changed"
puts "FIGURE clear_cmd_router_violations $markers"
puts "FIGURE clear_cmd_antenna_violations $antennas"
if {$markers != 0 || $antennas != 0 || $added != 0 || $removed != 0 || $changed != 0} {
  error "eco: $markers router violations, $antennas antenna violations, $added cells added, $removed removed, $changed changed"
}

write_stage 5_1_eco
