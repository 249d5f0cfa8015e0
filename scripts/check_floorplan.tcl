# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(BUILD_DIR)/3_place.def"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source [file join $flow_dir spare_cells.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc um {value} {
  expr {double($value) / $::dbu}
}

proc judge {ok what detail} {
  if {$ok} {
    puts "PASS $what $detail"
  } else {
    puts "FAIL $what $detail"
    incr ::failures
  }
}

# ----------------------------------------------------------------- outline
set core   [$block getCoreArea]
set die    [$block getDieArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set aspect [expr {$core_w / $core_h}]
judge [expr {abs($aspect - $::env(ASPECT_RATIO)) < 0.05}] "outline aspect" \
  [format "%.3f:1, core %.2f x %.2f um" $aspect $core_w $core_h]

# ------------------------------------------------------------- utilization
# The scan netlist fills the target share of the core, and repair may add
# a few points more before the clock tree.
set cell_area  0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set util [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
judge [expr {$util >= $::env(TARGET_UTIL) - 3 && $util <= $::env(TARGET_UTIL) + 7}] "utilization" \
  [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2), target %s%%" $util $cell_area $macro_area $::env(TARGET_UTIL)]

# ------------------------------------------------------------------ macros
set macros {}
foreach name $::env(SRAM_ORDER) {
  set found ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]" [string map {\\ {}} [$inst getName]]]} {
      set found $inst
    }
  }
  judge [expr {$found ne ""}] "macro $name present" ""
  if {$found eq ""} {
    continue
  }
  lappend macros $name $found
  set box [$found getBBox]
  judge [expr {[$found getOrient] eq "R0"}] "macro $name orientation" "[$found getOrient], wanted R0 with pins facing south"
  judge [expr {[$box yMax] == [$core yMax]}] "macro $name north edge" \
    [format "top %.3f um, core top %.3f um" [um [$box yMax]] [um [$core yMax]]]
  judge [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]}] \
    "macro $name inside core" ""
  judge [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0 && [$found isFixed]}] "macro $name on grid and fixed" \
    [format "at %.3f %.3f, %s" [um [$box xMin]] [um [$box yMin]] [$found getPlacementStatus]]
}

set previous ""
foreach {name inst} $macros {
  set box [$inst getBBox]
  if {$previous ne ""} {
    set gap [um [expr {[$box xMin] - [[[lindex $previous 1] getBBox] xMax]}]]
    judge [expr {abs($gap - $::env(SRAM_GAP)) < 1.0}] "macro $name spacing" \
      [format "%.2f um after %s" $gap [lindex $previous 0]]
  }
  set previous [list $name $inst]
}
if {$previous ne ""} {
  set east [[[lindex $previous 1] getBBox] xMax]
  judge [expr {$east == [$core xMax]}] "macro row east edge" \
    [format "%.3f um, core east %.3f um" [um $east] [um [$core xMax]]]
}

# ------------------------------------------------------------------- halos
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders 0
foreach {name inst} $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cbox [$cell getBBox]
    if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
      incr intruders
      puts "  cell [$cell getName] inside the halo of $name"
    }
  }
}
judge [expr {$intruders == 0}] "macro halos" "$intruders cells within $::env(MACRO_HALO) um of an SRAM"

# -------------------------------------------------------------------- pins
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc wanted_side {name} {
  if {[regexp {^tx_in_} $name]} { return west }
  if {[regexp {^(tx_out_|det_data)} $name]} { return east }
  return south
}

set pin_layers {}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  incr checked
  if {$side ne [wanted_side $name]} {
    puts "FAIL pin $name side $side, wanted [wanted_side $name]"
    incr misplaced
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      dict set pin_layers [[$shape getTechLayer] getName] 1
    }
  }
}
judge [expr {$misplaced == 0 && $checked > 0}] "pin sides" "$misplaced of $checked signal ports on the wrong edge"

# Bit order: each bus climbs its edge bit by bit, buses in the order given
proc bus_positions {block buses axis} {
  set along {}
  foreach bus $buses {
    for {set b 0} {$b < 12} {incr b} {
      set box [[$block findBTerm "$bus\[$b\]"] getBBox]
      lappend along [expr {$axis eq "y" ? [$box yMin] : [$box xMin]}]
    }
  }
  return $along
}

foreach {edge buses} {west {tx_in_i tx_in_q} east {tx_out_i tx_out_q det_data}} {
  set along [bus_positions $block $buses y]
  judge [expr {$along eq [lsort -integer -increasing $along] && [llength [lsort -unique $along]] == [llength $along]}] \
    "pin order $edge" "[join $buses {, }] rising with bit"
}

set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach name {clk_sample clk_ctrl rst_sample_n rst_ctrl_n} {
  set offset [um [expr {[[[$block findBTerm $name] getBBox] xMin] - $centre}]]
  judge [expr {abs($offset) < 50.0}] "pin $name centre" [format "%.1f um from the south centre" $offset]
}

# Scan pins at release 1.1's places, exactly. The table is read from the
# floorplan script, so that the check and the layout never part.
set handle [open [file join $flow_dir floorplan.tcl]]
set floorplan_script [read $handle]
close $handle
if {![regexp {\nset scan_pin_places \{([^\}]*)\}} $floorplan_script -> scan_pin_places]} {
  set scan_pin_places {}
}
judge [expr {[llength $scan_pin_places] == 10 * $::env(SCAN_CHAINS)}] "scan pin table" \
  "[expr {[llength $scan_pin_places] / 5}] pins in [file join $flow_dir floorplan.tcl]"
foreach {name layer x width length} $scan_pin_places {
  set bterm [$block findBTerm $name]
  set boxes {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend boxes [format "%s %.3f %.3f %.3f %.3f" [[$shape getTechLayer] getName] \
          [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
      }
    }
  }
  set wanted [format "%s %.3f %.3f %.3f %.3f" $layer [expr {$x - $width / 2}] 0.0 [expr {$x + $width / 2}] $length]
  judge [expr {$boxes eq [list $wanted]}] "scan pin $name place" "[join $boxes {, }], wanted $wanted"
}

# ---------------------------------------------------------- routing layers
set top_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set bottom_layer [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
judge [expr {$bottom_layer >= 1 && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] "routing layers setting" \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high_pins [lmap layer [dict keys $pin_layers] {
  expr {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_layer ? $layer : [continue]}
}]
judge [expr {[llength $high_pins] == 0}] "signal pin layers" "[dict keys $pin_layers]"

# Routed shapes are read from the DEF text: signal nets above the top
# routing layer, and any supply shape on TopMetal2
set above {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > $top_layer} {
    lappend above [$layer getName]
  }
}
set high_wires 0
set top_metal2 0
set section ""
set handle [open $def_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS|END)\M} $line -> word]} {
    set section $word
  }
  if {[string first Metal $line] < 0} {
    continue
  }
  foreach word [regexp -all -inline {\S+} $line] {
    if {$section eq "NETS" && $word in $above} {
      incr high_wires
    } elseif {$section eq "SPECIALNETS" && $word eq "TopMetal2"} {
      incr top_metal2
    }
  }
}
close $handle
judge [expr {$high_wires == 0}] "signal wires" "$high_wires shapes above $::env(MAX_ROUTING_LAYER)"
judge [expr {$top_metal2 == 0}] "TopMetal2 clear" "$top_metal2 supply shapes on TopMetal2"

# ---------------------------------------------------------------- supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {[[$inst getMaster] isBlock]} {
        puts "  [$inst getName] supply pin [[$iterm getMTerm] getName] open"
      }
    }
  }
}
judge [expr {$open_supplies == 0}] "supply pins" "$open_supplies open"

# -------------------------------------------------------------------- scan
# Chains are traced from scan_in through each flop's Q to the next scan
# input, across lockup latches, to scan_out.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Repair may have put buffers or inverter pairs on a chain's nets, so the
# trace passes them and keeps only the sinks of even polarity
proc chain_sinks {net} {
  set sinks {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net inverted]
    foreach bterm [$net getBTerms] {
      if {!$inverted} {
        lappend sinks port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        set flip [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet] $flip
          }
        }
      } elseif {!$inverted} {
        lappend sinks pin $iterm
      }
    }
  }
  return $sinks
}

proc next_in_chain {net} {
  foreach {kind sink} [chain_sinks $net] {
    if {$kind ne "pin"} {
      continue
    }
    set pin [[$sink getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup* [[$sink getInst] getName]])} {
      return $sink
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}

set lengths {}
set bad_lockups 0
set chained 0
set on_chain [dict create]
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set first ""
  set last ""
  set domain ""
  set latched 0
  while {$net ne "NULL" && [set load [next_in_chain $net]] ne ""} {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D"} {
      set latched 1
    } else {
      set here [clock_port [$inst findITerm CLK]]
      if {$domain ne "" && $here ne $domain && !$latched} {
        incr bad_lockups
      }
      set domain $here
      set latched 0
      if {$first eq ""} {
        set first $inst
      }
      set last $inst
      incr length
      dict set on_chain $inst 1
    }
    set net [[$inst findITerm Q] getNet]
    if {$length > [llength $scan_flops]} {
      break
    }
  }
  lappend lengths $length
  incr chained $length
  judge [expr {$last ne "" && "scan_out\[$k\]" in [lmap {kind sink} [chain_sinks $net] {expr {$kind eq "port" ? $sink : [continue]}}]}] "scan chain $k" "$length flops, ends at scan_out\[$k\]"
  if {$first ne ""} {
    set start_x [um [[$first getBBox] xMin]]
    set pin_x   [um [[[$block findBTerm "scan_in\[$k\]"] getBBox] xMin]]
    judge [expr {abs($start_x - $pin_x) < 150.0}] "scan_in\[$k\] position" [format "%.0f um from the chain start" [expr {$pin_x - $start_x}]]
  }
  if {$last ne ""} {
    judge [expr {![regexp {meta} [$last getName]]}] "scan chain $k end" "[$last getName], no synchronizer first stage"
    set end_x  [um [lindex [[$last getBBox] xMin]]]
    set pin_x  [um [[[$block findBTerm "scan_out\[$k\]"] getBBox] xMin]]
    judge [expr {abs($end_x - $pin_x) < 150.0}] "scan_out\[$k\] position" [format "%.0f um from the chain end" [expr {$pin_x - $end_x}]]
  }
}
set mean [expr {double($chained) / max(1, [llength $lengths])}]
set spread [expr {$mean > 0 ? max(abs([tcl::mathfunc::max {*}$lengths] - $mean), abs([tcl::mathfunc::min {*}$lengths] - $mean)) / $mean : 1.0}]
judge [expr {[llength $lengths] == $::env(SCAN_CHAINS) && $spread <= $::env(SCAN_BALANCE)}] "scan balance" \
  [format "lengths %s, %.1f%% from the mean" $lengths [expr {100 * $spread}]]

# Spare flops are inserted after stitching and stay off the chains. A flop
# is taken as a spare only by its name, its cell and its place off every
# chain, so any other unchained flop fails the coverage.
set flop_kinds [spare_kinds SPARE_FLOPS]
proc spare_flop {inst} {
  set kind [spare_kind $inst]
  expr {[dict exists $::flop_kinds $kind] && [lindex [dict get $::flop_kinds $kind] 0] eq [[$inst getMaster] getName]}
}

set spares_apart [dict create]
set unchained {}
foreach inst $scan_flops {
  if {[dict exists $on_chain $inst]} {
    continue
  }
  if {[spare_flop $inst]} {
    dict set spares_apart $inst 1
  } else {
    lappend unchained $inst
  }
}
foreach inst [lrange $unchained 0 9] {
  puts "  scan flop [unescaped $inst] ([[$inst getMaster] getName]) on no chain"
}
set stitched [expr {[llength $scan_flops] - [dict size $spares_apart]}]
judge [expr {$chained == $stitched && [llength $unchained] == 0 && $stitched > 0}] "scan coverage" \
  "$chained of $stitched scan flops chained, [dict size $spares_apart] spare flops apart"
judge [expr {$bad_lockups == 0}] "scan lockup latches" "$bad_lockups clock changes without a latch"

# The scan enable reaches every scan flop through a tree of buffers and
# inverters, no net of which drives more than the fanout limit.
set nets [list [[$block findBTerm scan_en] getNet]]
set enabled 0
set widest 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      if {![dict exists $spares_apart $inst]} {
        incr enabled
      }
    } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
judge [expr {$enabled == $stitched && $widest <= $::env(SCAN_EN_FANOUT)}] "scan enable tree" \
  "reaches $enabled of $stitched scan flops, [dict size $spares_apart] spare flops apart, widest net $widest loads"

# ------------------------------------------------------------- spare cells
# Every cluster holds the logic mix and each control cluster the spare
# flops as well. A tie holds at most SPARE_TIE_PINS inputs low, so each
# cluster has the ties that its logic needs, and a control cluster as
# many more as its flops need.
set logic_kinds [spare_kinds SPARE_LOGIC]
set tie_pins $::env(SPARE_TIE_PINS)

proc tied_pins {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    puts "FAIL spare cell $master_name is not in the libraries"
    exit 1
  }
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
      incr count
    }
  }
  return $count
}

proc mix_ties {kinds} {
  set pins 0
  dict for {kind entry} $kinds {
    lassign $entry master count
    incr pins [expr {$count * [tied_pins $master]}]
  }
  expr {($pins + $::tie_pins - 1) / $::tie_pins}
}

proc wanted_master {kind} {
  foreach kinds [list $::logic_kinds $::flop_kinds] {
    if {[dict exists $kinds $kind]} {
      return [lindex [dict get $kinds $kind] 0]
    }
  }
  expr {$kind eq "tie" ? $::env(SPARE_TIE) : ""}
}

set logic_mix [dict create tie [mix_ties $logic_kinds]]
dict for {kind entry} $logic_kinds {
  dict set logic_mix $kind [lindex $entry 1]
}
set control_mix [dict replace $logic_mix tie [expr {[dict get $logic_mix tie] + [mix_ties $flop_kinds]}]]
dict for {kind entry} $flop_kinds {
  dict set control_mix $kind [lindex $entry 1]
}

# Spares by cluster and kind
set spares {}
set clusters [dict create]
set wrong_cells 0
foreach inst [$block getInsts] {
  set kind [spare_kind $inst]
  if {$kind eq ""} {
    continue
  }
  lappend spares $inst
  set cluster [format %02d [spare_cluster $inst]]
  set counts [expr {[dict exists $clusters $cluster] ? [dict get $clusters $cluster] : {}}]
  dict incr counts $kind
  dict set clusters $cluster $counts
  set master [[$inst getMaster] getName]
  if {$master ne [wanted_master $kind]} {
    incr wrong_cells
    puts "  spare [unescaped $inst] is $master, wanted [wanted_master $kind]"
  }
}

set control 0
set wrong_mix 0
set totals [dict create]
set wanted_totals [dict create]
foreach cluster [lsort [dict keys $clusters]] {
  set counts [dict get $clusters $cluster]
  set is_control 0
  foreach kind [dict keys $flop_kinds] {
    if {[dict exists $counts $kind]} {
      set is_control 1
    }
  }
  incr control $is_control
  set mix [expr {$is_control ? $control_mix : $logic_mix}]
  set differences {}
  foreach kind [lsort -unique [concat [dict keys $mix] [dict keys $counts]]] {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set want [expr {[dict exists $mix $kind] ? [dict get $mix $kind] : 0}]
    dict incr totals $kind $have
    if {$have != $want} {
      lappend differences "$kind $have, wanted $want"
    }
  }
  if {[llength $differences] > 0} {
    incr wrong_mix
    puts "  spare cluster $cluster: [join $differences {; }]"
  }
}

set wrong_totals 0
set clusters_wanted $::env(SPARE_CLUSTERS)
set control_wanted  $::env(SPARE_CONTROL)
foreach kind [lsort -unique [concat [dict keys $control_mix] [dict keys $totals]]] {
  set want [expr {[dict exists $logic_mix $kind] ? [dict get $logic_mix $kind] * ($clusters_wanted - $control_wanted) : 0}]
  if {[dict exists $control_mix $kind]} {
    incr want [expr {[dict get $control_mix $kind] * $control_wanted}]
  }
  dict set wanted_totals $kind $want
  if {![dict exists $totals $kind]} {
    dict set totals $kind 0
  }
  if {[dict get $totals $kind] != $want} {
    incr wrong_totals
  }
}
set kind_list [lmap kind [dict keys $wanted_totals] {
  format "%s %d/%d" $kind [dict get $totals $kind] [dict get $wanted_totals $kind]
}]

judge [expr {[dict size $clusters] == $clusters_wanted && $control == $control_wanted}] "spare clusters" \
  "[dict size $clusters] clusters, $control of them control clusters, wanted $clusters_wanted and $control_wanted"
judge [expr {$wrong_totals == 0 && $wrong_mix == 0 && $wrong_cells == 0 && [llength $spares] > 0}] "spare cells" \
  "[llength $spares] cells, placed/wanted by kind: [join $kind_list {, }]"

# ------------------------------------------------------------------ result
if {$failures > 0} {
  puts "check_floorplan: $failures failures in $def_file"
  exit 1
}
puts "check_floorplan: all checks pass in $def_file"
