# ============================================================================
# cts.tcl : clock trees, gate and SRAM clock taps, timing and hold repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]

read_stage 3_place

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------ clock gates
# Each gate moves to the centre of the clock pins that it drives, so that
# the tree below it stays short and the always-on tree reaches it there.
foreach cell [get_cells -hierarchical -filter "is_clock_gate == true" *] {
  set inst [$block findInst [get_full_name $cell]]
  set gated [[$inst findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $sinks - [$master getWidth] / 2}] [expr {$sum_y / $sinks - [$master getHeight] / 2}]
  puts [format "cts: gate %-26s %5d sinks, centre %8.2f %7.2f um" [get_full_name $cell] $sinks \
    [expr {double($sum_x) / $sinks / [$block getDefUnits]}] [expr {double($sum_y) / $sinks / [$block getDefUnits]}]]
}
detailed_placement

# ------------------------------------------------------- SRAM clock pins
# The SRAM clock pins come off the net before the tree is built, so that
# the tree balances the registers alone. They are hung back on afterwards
# at a point of the tree that reaches them early.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    lappend sram_pins $inst $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# ------------------------------------------------------------ clock trees
# The tree builder hangs each gate on the tree early enough for the tree
# below it, which it builds at the same time. The kit's fanout limit of 8
# binds the tree as well, so clusters stay at 8.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  {*}$cts_tool_options -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------- SRAM clock advance
# Each SRAM gets a tap buffer under its clock pin, timed to the mean arrival
# of the registers that drive the SRAM's inputs, less the advance. The
# macros' address and data hold of about 0.9 ns then holds against a flop's
# clock-to-output of 0.4 ns.
foreach {inst iterm net} $sram_pins {
  if {[[$iterm getMTerm] getName] ne "A_CLK"} {
    continue
  }
  set name [$inst getName]
  set drivers {}
  foreach pin [get_fanin -to [get_pins -filter "direction == input" $name/A_*] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock] && ![get_property [get_cells -of_objects $pin] is_memory]} {
      lappend drivers [pin_arrival $pin]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers] - $::env(SRAM_CLOCK_ADVANCE)}]
  set pin_box [$iterm getBBox]
  set tap_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set tap_y [expr {[$pin_box yMin] - 2 * [[$db findMaster $::env(CLOCK_TAP_BUF)] getHeight]}]
  set unit [lindex [split [string map {\\ {}} $name] /] 0]
  hang_on_tree ${unit}_clock [list $iterm [$inst findITerm A_BIST_CLK]] $net $target $tap_x $tap_y
  puts [format "cts: %-24s %4d driving registers, clock target %.3f ns" $name [llength $drivers] $target]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------- control clock latency
# In the shift mode both clock ports carry the tester clock and are timed
# together. The control clock's tree is far shorter, so buffers at its root
# delay it to the sample clock's mean arrival, and paths between the clocks
# see no more skew there than within one tree.
set ::clock_tree_built 1
set root_net [[$block findBTerm clk_ctrl] getNet]
set root_box [[lindex [[$block findBTerm clk_ctrl] getBPins] 0] getBBox]
set chain_x  [$root_box xMin]
set chain_y  [expr {[[$block getCoreArea] yMin] + 4 * [[$db findMaster $::env(CLOCK_TAP_BUF)] getHeight]}]
set delay_master [$db findMaster $::env(CLOCK_DELAY_BUF)]
set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set tail $root_net
set added 0
set gap [expr {[mean_clock_arrival clk_sample slow] - [mean_clock_arrival clk_ctrl slow]}]
set step 0.0
while {$gap > $step / 2 && $added < $::env(CLOCK_DELAY_MAX)} {
  # Net names differ from cell names, which the parasitics would confuse
  set cell [odb::dbInst_create $block $delay_master "clk_ctrl_delay_$added"]
  set net  [odb::dbNet_create $block "clk_ctrl_delayed_$added"]
  $net setSigType CLOCK
  [$cell findITerm A] connect $tail
  [$cell findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $cell setLocation [expr {$chain_x + $added * round($::env(CLOCK_DELAY_PITCH) * [[ord::get_db_tech] getDbUnitsPerMicron])}] $chain_y
  $cell setPlacementStatus PLACED
  set tail $net
  incr added
  estimate_parasitics -placement
  set before $gap
  set gap [expr {[mean_clock_arrival clk_sample slow] - [mean_clock_arrival clk_ctrl slow]}]
  set step [expr {$before - $gap}]
}
puts [format "cts: clk_ctrl delayed by %d buffers, %.3f ns short of clk_sample" $added $gap]
detailed_placement

# ----------------------------------------------------- gate clock advance
# A gate named here is moved up its own branch to the net that reaches it
# nearest its arrival less the advance, and buffers left without a load go.
# The placement estimate prices long trunk wire low, so a gate whose branch
# runs mostly on it comes out late once routed.
foreach {gate advance} $::env(CTS_GATE_ADVANCE) {
  set clock_pin [[$block findInst $gate/u_cell] findITerm CLK]
  set arrival [pin_arrival [get_pins $gate/u_cell/CLK]]
  set net [$clock_pin getNet]
  set best $net
  set best_offset $advance
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set offset [expr {abs($arrival - $advance - [pin_arrival [get_pins [[$driver getInst] getName]/A]])}]
    if {$offset < $best_offset} {
      set best $net
      set best_offset $offset
    }
  }

  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best
  set removed 0
  while {$old ne $best && [llength [$old getITerms]] == 1} {
    set driver [[$old getFirstOutput] getInst]
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
    incr removed
  }
  estimate_parasitics -placement
  puts [format "cts: gate %s hung on %s, %d buffers removed, clock %.3f ns, was %.3f" $gate [$best getName] \
    $removed [pin_arrival [get_pins $gate/u_cell/CLK]] $arrival]
}

# --------------------------------------------------- constraints again
# The port budgets count from the mean clock arrival, which only the built
# tree has, so the constraints are read once more.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups "cts: tree"

# ---------------------------------------------------------------- repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_groups "cts: repaired"
report_stage cts
write_stage 4_cts
