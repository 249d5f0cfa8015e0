# ============================================================================
# sat_flag.tcl : release 1.1 ECO, sticky saturation flag
# ============================================================================

source [file join $::env(FLOW_DIR) setup.tcl]

set ::clock_tree_built 1
read_db $::env(ECO_START)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------- names
# Synthesis names a cell u_comp/x[1]$_DFF_P_, the database escapes the
# level separator and the brackets.
proc db_name {name} {
  string map {/ \\/ [ \\[ ] \\]} $name
}

proc find_cell {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the release database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block [db_name $name]]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  return $net
}

# Every added cell is recorded, with the nets on its pins. Cell and net
# names differ, since a netlist cannot give one name to both.
set added {}
set touched [dict create]

proc add_cell {name master connections} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
  if {$cell eq "NULL"} {
    error "eco: cannot add $name ($master)"
  }
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect $net
    dict set ::touched [$net getName] $net
  }
  lappend ::added $cell
  return $cell
}

proc q_net {register} {
  pin_net [find_cell $register] Q
}

# --------------------------------------------------------- start figures
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------- reference
# The synthesized netlist of the release 1.1 RTL, read as text: each
# cell's master and pins, and the cell that drives each net.
set handle [open $::env(ECO_REFERENCE)]
set cell ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+(sg13g2_\w+)\s+\\?(\S+)\s+\($} $line -> master name]} {
    set cell $name
    set ref_master($cell) $master
    set ref_pins($cell) {}
  } elseif {$cell ne "" && [regexp {^\s+\.(\w+)\(\\?([^ )]+)\s*\),?$} $line -> pin net]} {
    lappend ref_pins($cell) $pin $net
    if {$pin in {X Y Q}} {
      set ref_driver($net) $cell
    }
  } elseif {[regexp {^\s+\);} $line]} {
    set cell ""
  }
}
close $handle

# ---------------------------------------------------------- clip detector
# The clip condition needs the carry of the final add, which no named net
# of the release netlist carries, so the reference's own cone of the clip
# register is copied, up to the sum B registers. Its cells keep the unit's
# level and take the prefix eco_.
proc copy_cone {register} {
  set module [lindex [split $register /] 0]
  array set copied {}
  set nets [dict create]
  set pending [list [dict get $::ref_pins($register) D]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $nets $net]} {
      continue
    }
    if {![info exists ::ref_driver($net)]} {
      error "eco: $net of the cone of $register has no driver in the reference"
    }
    set driver $::ref_driver($net)
    if {[string match {*$_DFF*} $driver]} {
      dict set nets $net [q_net $driver]
      continue
    }
    set leaf [string trimleft [lindex [split $net /] end] _]
    dict set nets $net [new_net "$module/eco_net_$leaf"]
    set copied($driver) 1
    foreach {pin input} $::ref_pins($driver) {
      if {$pin ni {X Y}} {
        lappend pending $input
      }
    }
  }
  foreach driver [array names copied] {
    set connections {}
    foreach {pin net} $::ref_pins($driver) {
      lappend connections $pin [dict get $nets $net]
    }
    set leaf [string trimleft [lindex [split $driver /] end] _]
    add_cell "$module/eco_$leaf" $::ref_master($driver) $connections
  }
  puts "eco: [array size copied] cells copied for the cone of $register"
  dict get $nets [dict get $::ref_pins($register) D]
}

set clip_next [copy_cone {u_comp/clip_q$_DFF_PP0_}]

# --------------------------------------------------------------- flops
# Each new flop is stitched into the chain of a neighbour flop of its unit,
# just ahead of it. Clock, reset and scan enable come from the nearest
# flop whose net on that pin has the same source as the neighbour's and a
# free load, so that no driver passes the kit's fanout limit of 8.
set max_fanout 8

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Source of a net behind buffers and inverters: a port or a cell pin
proc net_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    if {$input eq "NULL" || $inputs != 1 || [$input getNet] eq "NULL"} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [$input getNet]
  }
}

proc nearest_net {point pin source} {
  set best ""
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign $point px py
    lassign [centre $inst] x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    set net [$iterm getNet]
    if {$d < $best_distance && [loads $net] < $::max_fanout && [net_source $net] eq $source} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no $pin net from $source with a free load"
  }
  return $best
}

proc add_scan_flop {name d_net q_net neighbour_name} {
  set neighbour [find_cell $neighbour_name]
  set point [centre $neighbour]
  set connections [list D $d_net Q $q_net SCD [pin_net $neighbour SCD]]
  foreach pin {CLK RESET_B SCE} {
    lappend connections $pin [nearest_net $point $pin [net_source [pin_net $neighbour $pin]]]
  }
  set flop [add_cell $name sg13g2_sdfrbpq_1 $connections]
  [$neighbour findITerm SCD] disconnect
  [$neighbour findITerm SCD] connect $q_net
  $flop setLocation {*}$point
  $flop setPlacementStatus PLACED
  return $flop
}

# Both flops are reset by the sample reset, as the compensator's tap-set
# select and the acknowledge register are.
set clip [new_net u_comp/clip_q]
add_scan_flop {u_comp/clip_q$_DFF_PP0_} $clip_next $clip {u_comp/in_sel_q$_DFF_PP0_}

# ---------------------------------------------------------- set and clear
# sat_next = clip | (sat & !(access & write & addr == CTRL & wdata[4]))
set req_sync [q_net {u_regs/u_req_sync/q$_DFF_PP0_}]
set ack      [q_net {u_regs/port_ack$_DFF_PP0_}]
set write    [q_net {u_regport/port_write$_DFFE_PP_}]
set wdata4   [q_net {u_regport/port_wdata[4]$_DFFE_PP_}]
for {set k 0} {$k < 8} {incr k} {
  set addr($k) [q_net "u_regport/port_addr\[$k\]\$_DFFE_PP_"]
}

set sat         [new_net u_regs/sat_q]
set access      [new_net u_regs/eco_net_access]
set addr_high   [new_net u_regs/eco_net_addr_high_zero]
set addr_ctrl   [new_net u_regs/eco_net_addr_low_ctrl]
set addr_status [new_net u_regs/eco_net_addr_low_status]
set ctrl_sel    [new_net u_regs/eco_net_ctrl_select]
set clear_n     [new_net u_regs/eco_net_sat_clear_n]
set sat_next    [new_net u_regs/eco_net_sat_next]

add_cell u_regs/eco_access      sg13g2_nor2b_1 [list A $ack B_N $req_sync Y $access]
add_cell u_regs/eco_addr_high   sg13g2_nor4_1  [list A $addr(7) B $addr(6) C $addr(5) D $addr(4) Y $addr_high]
add_cell u_regs/eco_addr_ctrl   sg13g2_nor3_1  [list A $addr(3) B $addr(2) C $addr(1) Y $addr_ctrl]
add_cell u_regs/eco_addr_status sg13g2_nor3_1  [list A $addr(3) B $addr(2) C $addr(0) Y $addr_status]
add_cell u_regs/eco_ctrl_select sg13g2_and3_1  [list A $addr_high B $addr_ctrl C $addr(0) X $ctrl_sel]
add_cell u_regs/eco_sat_clear   sg13g2_nand4_1 [list A $access B $write C $ctrl_sel D $wdata4 Y $clear_n]
add_cell u_regs/eco_sat_next    sg13g2_a21o_1  [list A1 $sat A2 $clear_n B1 $clip X $sat_next]

add_scan_flop {u_regs/sat_q$_DFF_PP0_} $sat_next $sat {u_regs/port_ack$_DFF_PP0_}

# --------------------------------------------------------- STATUS[3] read
# STATUS read 0 at bit 3, so the flag is ORed into the read register's
# data input while an access addresses STATUS: an access that reads
# another register sees the old input unchanged.
set status_sel [new_net u_regs/eco_net_status_select]
set status_sat [new_net u_regs/eco_net_status_sat]
set read_next  [new_net u_regs/eco_net_rdata3_next]

set rdata3   [find_cell {u_regs/port_rdata[3]$_DFFE_PP_}]
set old_next [pin_net $rdata3 D]

add_cell u_regs/eco_status_select sg13g2_and4_1 [list A $addr_high B $addr_status C $addr(1) D $access X $status_sel]
add_cell u_regs/eco_status_sat    sg13g2_and2_1 [list A $status_sel B $sat X $status_sat]
add_cell u_regs/eco_rdata3_next   sg13g2_or2_1  [list A $old_next B $status_sat X $read_next]

[$rdata3 findITerm D] disconnect
[$rdata3 findITerm D] connect $read_next
dict set touched [$old_next getName] $old_next

# --------------------------------------------------------------- placing
# New cells start at the mean place of the cells on their nets and are
# pulled toward each other for a few rounds, then legalized with every
# start cell locked, so that only new cells take free sites.
proc neighbours_centre {cell} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [$inst getPlacementStatus] ne "NONE"} {
        lassign [centre $inst] x y
        incr xs $x
        incr ys $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  list [expr {$xs / $count}] [expr {$ys / $count}]
}

for {set round 0} {$round < 6} {incr round} {
  foreach cell $added {
    set point [neighbours_centre $cell]
    if {$point ne ""} {
      $cell setLocation {*}$point
      $cell setPlacementStatus PLACED
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# No start cell may have moved or changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]
      && [dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    puts "eco: start cell $name moved"
    incr moved
  }
}
if {$moved} {
  error "eco: $moved start cells moved"
}

# --------------------------------------------------------------- routing
foreach cell $added {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set crowded 0
dict for {name net} $touched {
  if {[loads $net] > $max_fanout} {
    puts "eco: $name has [loads $net] loads"
    incr crowded
  }
}
if {$crowded} {
  error "eco: $crowded nets over the fanout limit of $max_fanout"
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_connect
global_route -end_incremental -congestion_report_file [build_file reports/sat_flag_congestion.rpt]
detailed_route -output_drc [build_file reports/sat_flag_route_drc.rpt] \
  -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1

# Rerouted nets can break antenna rules again
for {set round 0} {$round < $::env(ANTENNA_ITERATIONS) && [check_antennas] > 0} {incr round} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_route -output_drc [build_file reports/sat_flag_route_drc.rpt] \
    -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------- checks
with_output_to_variable route_check {
  detailed_route -check_only -output_drc [build_file reports/sat_flag_drc.rpt]
}
puts -nonewline $route_check
set counts [regexp -all -inline {Number of violations = (\d+)} $route_check]
if {![llength $counts]} {
  error "eco: the router's check gave no violation count"
}
set markers [lindex $counts end]
set antennas [check_antennas -report_file [build_file reports/sat_flag_antenna.rpt]]
if {$markers != 0 || $antennas != 0} {
  error "eco: $markers router violations and $antennas antenna violations after the change"
}

set removed 0
foreach name [dict keys $start_places] {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco: start cell $name removed"
    incr removed
  }
}

puts "FIGURE sat_flag_cells_added [llength $added]"
puts "FIGURE sat_flag_cells_removed $removed"
puts "FIGURE sat_flag_cells_moved $moved"
puts "FIGURE sat_flag_nets_rerouted [dict size $touched]"
puts "FIGURE sat_flag_router_violations $markers"

write_stage 5_route
