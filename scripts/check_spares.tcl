# ============================================================================
# check_spares.tcl : spare cell count, reach, regions and ties
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow spare_cells.tcl]

set failures 0
set judged   0

proc judge {ok what detail} {
  incr ::judged
  if {$ok} {
    puts "SPARES PASS $what: $detail"
  } else {
    puts "SPARES FAIL $what: $detail"
    incr ::failures
  }
}

# A check that cannot run must not pass
proc stop {message} {
  puts "SPARES FAIL $message"
  puts "SPARES FAIL check stopped"
  exit 1
}

# ------------------------------------------------------------------ inputs
set settings {TECH_LEF SC_LEF SRAM_LEFS MACRO_HALO SPARE_LOGIC SPARE_FLOPS SPARE_TIE SPARE_TIE_PINS
              SPARE_PITCH SPARE_CLUSTERS SPARE_CONTROL SPARE_CONTROL_UNITS SPARE_REACH SPARE_FLOP_REACH}
foreach name $settings {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
} elseif {[info exists ::env(BUILD_DIR)]} {
  set def_file $::env(BUILD_DIR)/final.def
} else {
  stop "neither CHECK_DEF nor BUILD_DIR is set"
}
foreach path [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEFS) $def_file] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_def $def_file
} message]} {
  stop "cannot read the layout: $message"
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
puts "SPARES layout $def_file"

proc um {value} {
  expr {double($value) / $::dbu}
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest of a list of {name centre} pairs, as {distance name}
proc nearest {centre places} {
  set best ""
  set best_name ""
  foreach {name place} $places {
    set d [distance $centre $place]
    if {$best eq "" || $d < $best} {
      set best $d
      set best_name $name
    }
  }
  list $best $best_name
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# The first five faults of a list
proc listed {faults} {
  expr {[llength $faults] > 5 ? "[join [lrange $faults 0 4] {; }]; ..." : [join $faults {; }]}
}

proc box_um {box} {
  format "%.1f %.1f %.1f %.1f" {*}[lmap value $box {um $value}]
}

# A box grown to hold an instance, or the instance's own box
proc enclose {box inst} {
  set b [$inst getBBox]
  if {$box eq ""} {
    return [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  lassign $box x0 y0 x1 y1
  list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]
}

# Worst of the registers' distances to their nearest place, as
# {distance register spare count_beyond_limit}
proc worst_reach {registers places limit} {
  set worst {-1 "" "" 0}
  set beyond 0
  foreach inst $registers {
    lassign [nearest [inst_centre $inst] $places] d spare
    if {$d > $limit} {
      incr beyond
    }
    if {$d > [lindex $worst 0]} {
      set worst [list $d $inst $spare]
    }
  }
  lreplace $worst 3 3 $beyond
}

set logic_kinds [spare_kinds SPARE_LOGIC]
set flop_kinds  [spare_kinds SPARE_FLOPS]
set tie_pins    $::env(SPARE_TIE_PINS)
set tie_master  $::env(SPARE_TIE)

# Input pins that a tie cell holds: every signal input but the flop's clock
proc tied_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne "CLK"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    stop "cell $name of the settings is not in the LEF"
  }
  return $master
}

# ----------------------------------------------------------- spares found
set spares  {}
set clusters [dict create]
foreach inst [$block getInsts] {
  set kind [spare_kind $inst]
  if {$kind eq ""} {
    continue
  }
  lappend spares $inst
  set number [spare_cluster $inst]
  if {![dict exists $clusters $number]} {
    dict set clusters $number box {}
    dict set clusters $number cells {}
  }
  dict set clusters $number box [enclose [dict get $clusters $number box] $inst]
  dict set clusters $number cells [linsert [dict get $clusters $number cells] end $inst]
}

set control_clusters {}
dict for {number cluster} $clusters {
  lassign [dict get $cluster box] x0 y0 x1 y1
  dict set clusters $number centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set control 0
  foreach inst [dict get $cluster cells] {
    if {[dict exists $flop_kinds [spare_kind $inst]]} {
      set control 1
    }
  }
  dict set clusters $number control $control
  if {$control} {
    lappend control_clusters $number
  }
}

# Contents of each cluster against the mix of the settings
set logic_tied 0
dict for {kind entry} $logic_kinds {
  lassign $entry master count
  incr logic_tied [expr {$count * [llength [tied_pins [find_master $master]]]}]
}
set flop_tied 0
dict for {kind entry} $flop_kinds {
  lassign $entry master count
  incr flop_tied [expr {$count * [llength [tied_pins [find_master $master]]]}]
}
set logic_ties [expr {($logic_tied + $tie_pins - 1) / $tie_pins}]
set flop_ties  [expr {($flop_tied + $tie_pins - 1) / $tie_pins}]

set all_kinds [dict merge $logic_kinds $flop_kinds [dict create tie [list $tie_master {}]]]
set found     [dict create]
set wrong     {}
dict for {number cluster} $clusters {
  set counts [dict create]
  foreach inst [dict get $cluster cells] {
    set kind [spare_kind $inst]
    dict incr counts $kind
    dict incr found $kind
    if {![dict exists $all_kinds $kind]} {
      lappend wrong "[$inst getName] is of no spare kind"
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $all_kinds $kind] 0]} {
      lappend wrong "[$inst getName] is [[$inst getMaster] getName]"
    }
  }
  set mix $logic_kinds
  set ties $logic_ties
  if {[dict get $cluster control]} {
    set mix [dict merge $logic_kinds $flop_kinds]
    incr ties $flop_ties
  }
  dict set mix tie [list $tie_master $ties]
  dict for {kind entry} $mix {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$have != [lindex $entry 1]} {
      lappend wrong [format "cluster %02d holds %d %s, wanted %d" $number $have $kind [lindex $entry 1]]
    }
  }
}

# Cells by kind
set cluster_count [dict size $clusters]
set control_count [llength $control_clusters]
puts ""
puts "Spare cells by kind"
puts [format "  %-6s %-17s %11s %9s %7s %10s" kind cell per_cluster expected found area_um2]
set total_cells 0
set total_area  0.0
set expected_counts [dict create]
dict for {kind entry} $all_kinds {
  lassign $entry master count
  if {$kind eq "tie"} {
    set per "$logic_ties/[expr {$logic_ties + $flop_ties}]"
    set expected [expr {$::env(SPARE_CLUSTERS) * $logic_ties + $::env(SPARE_CONTROL) * $flop_ties}]
  } elseif {[dict exists $flop_kinds $kind]} {
    set per $count
    set expected [expr {$::env(SPARE_CONTROL) * $count}]
  } else {
    set per $count
    set expected [expr {$::env(SPARE_CLUSTERS) * $count}]
  }
  set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
  set master [find_master $master]
  set area [expr {$have * [um [$master getWidth]] * [um [$master getHeight]]}]
  incr total_cells $have
  set total_area [expr {$total_area + $area}]
  dict set expected_counts $kind [list $expected $have]
  puts [format "  %-6s %-17s %11s %9d %7d %10.1f" $kind [$master getName] $per $expected $have $area]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "  %-6s %-17s %11s %9s %7d %10.1f" total "" "" "" $total_cells $total_area]
puts [format "SPARES total %d cells in %d clusters, %.1f um2, %.2f%% of the core" \
  $total_cells $cluster_count $total_area [expr {100.0 * $total_area / $core_area}]]
puts ""

judge [expr {$cluster_count == $::env(SPARE_CLUSTERS)}] "clusters" "$cluster_count, setting $::env(SPARE_CLUSTERS)"
judge [expr {$control_count == $::env(SPARE_CONTROL)}] "control clusters" "$control_count, setting $::env(SPARE_CONTROL)"
dict for {kind counts} $expected_counts {
  lassign $counts expected have
  judge [expr {$have == $expected}] "cells $kind" "$have, expected $expected"
}
if {$cluster_count == 0} {
  judge 0 "cluster contents" "no spare cell found"
} else {
  judge [expr {[llength $wrong] == 0}] "cluster contents" \
    [expr {[llength $wrong] == 0 ? "$cluster_count clusters of the set mix" : "[llength $wrong] faults, [listed $wrong]"}]
}

# ---------------------------------------------------------- used and free
# Input pins and ports that a net drives
proc net_loads {net} {
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# A spare is used when one of its outputs drives a load. A spare with an
# open output counts as free, whatever its inputs are on.
set used_spares {}
set free_spares {}
foreach inst $spares {
  if {[spare_kind $inst] eq "tie"} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
      set used 1
    }
  }
  if {$used} {
    lappend used_spares $inst
  } else {
    lappend free_spares $inst
  }
}

set kind_order [dict keys [dict merge $logic_kinds $flop_kinds]]
set used_clusters [dict create]
set used_counts   [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used_spares] {
  dict lappend used_clusters [spare_cluster $inst] $inst
  dict incr used_counts [spare_kind $inst]
}

puts ""
puts "Used spares by cluster"
puts [format "  %-7s %5s  %-30s %s" cluster used kinds cells]
if {[dict size $used_clusters] == 0} {
  puts "  none"
}
foreach number [lsort -integer [dict keys $used_clusters]] {
  set members [dict get $used_clusters $number]
  set counts [dict create]
  foreach inst $members {
    dict incr counts [spare_kind $inst]
  }
  set kinds {}
  foreach kind $kind_order {
    if {[dict exists $counts $kind]} {
      lappend kinds "$kind [dict get $counts $kind]"
    }
  }
  puts [format "  %-7s %5d  %-30s %s" [format %02d $number] [llength $members] [join $kinds ", "] \
    [join [lmap inst $members {$inst getName}] " "]]
}

puts ""
puts "Used and free spares by kind"
puts [format "  %-6s %7s %5s %5s" kind placed used free]
foreach kind $kind_order {
  set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
  set taken [expr {[dict exists $used_counts $kind] ? [dict get $used_counts $kind] : 0}]
  puts [format "  %-6s %7d %5d %5d" $kind $have $taken [expr {$have - $taken}]]
}
set logic_spares [expr {[llength $used_spares] + [llength $free_spares]}]
puts [format "  %-6s %7d %5d %5d" total $logic_spares [llength $used_spares] [llength $free_spares]]
puts "SPARES used [llength $used_spares] in [dict size $used_clusters] clusters, free [llength $free_spares] of $logic_spares"

# ------------------------------------------------------------ logic reach
set places [dict create]
foreach inst $spares {
  dict lappend places [spare_kind $inst] [$inst getName] [inst_centre $inst]
}

set registers [functional_registers $block]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
puts ""
puts "Reach of [llength $registers] functional registers to the nearest spare, bound $::env(SPARE_REACH) um"
puts [format "  %-6s %9s %7s  %-48s %s" kind worst_um beyond register spare]
set reach_lines {}
dict for {kind entry} $logic_kinds {
  if {![dict exists $places $kind] || [llength $registers] == 0} {
    puts [format "  %-6s %9s %7s  %-48s %s" $kind - - - -]
    lappend reach_lines 0 "reach $kind" "no [expr {[llength $registers] ? "spare of this kind" : "functional register"}] found"
    continue
  }
  lassign [worst_reach $registers [dict get $places $kind] $reach] worst worst_register worst_spare beyond
  puts [format "  %-6s %9.1f %7d  %-48s %s" $kind [um $worst] $beyond [unescaped $worst_register] $worst_spare]
  lappend reach_lines [expr {$beyond == 0}] "reach $kind" \
    [format "worst %.1f um from %s, %d registers beyond %s um" [um $worst] [unescaped $worst_register] $beyond $::env(SPARE_REACH)]
}
foreach {ok what detail} $reach_lines {
  judge $ok $what $detail
}

# Reach to the free spares, which bounds the next change and is not judged
set free_places [dict create]
foreach inst $free_spares {
  dict lappend free_places [spare_kind $inst] [$inst getName] [inst_centre $inst]
}
puts ""
puts "Reach of the same registers to the nearest free spare, beyond $::env(SPARE_REACH) um counted, not judged"
puts [format "  %-6s %5s %9s %7s  %-48s %s" kind free worst_um beyond register spare]
dict for {kind entry} $logic_kinds {
  if {![dict exists $free_places $kind] || [llength $registers] == 0} {
    puts [format "  %-6s %5d %9s %7s  %-48s %s" $kind 0 - - - -]
    continue
  }
  set kind_places [dict get $free_places $kind]
  lassign [worst_reach $registers $kind_places $reach] worst worst_register worst_spare beyond
  puts [format "  %-6s %5d %9.1f %7d  %-48s %s" $kind [expr {[llength $kind_places] / 2}] [um $worst] $beyond \
    [unescaped $worst_register] $worst_spare]
}

# ------------------------------------------------------------- flop reach
set flop_places {}
dict for {kind entry} $flop_kinds {
  if {[dict exists $places $kind]} {
    lappend flop_places {*}[dict get $places $kind]
  }
}
set unit_registers [dict create]
foreach unit $::env(SPARE_CONTROL_UNITS) {
  dict set unit_registers $unit {}
}
foreach pair [control_registers $block] {
  lassign $pair inst unit
  dict lappend unit_registers $unit $inst
}

# Each unit's register box, grown by half the cluster pitch
set margin [expr {round($::env(SPARE_PITCH) * $dbu / 2)}]
set flop_reach [expr {round($::env(SPARE_FLOP_REACH) * $dbu)}]
set unit_lines {}
puts ""
puts "Control registers to the nearest spare flop, bound $::env(SPARE_FLOP_REACH) um, box grown by [expr {$::env(SPARE_PITCH) / 2.0}] um"
puts [format "  %-19s %9s %-29s %8s %9s %7s  %s" unit registers box_um clusters worst_um beyond register]
dict for {unit members} $unit_registers {
  set label [expr {$unit eq "u_solver" ? "u_solver sequencer" : $unit}]
  if {[llength $members] == 0} {
    puts [format "  %-19s %9d" $label 0]
    lappend unit_lines 0 "flop reach $label" "no register found" 0 "control cluster $label" "no register found"
    continue
  }
  set box {}
  foreach inst $members {
    set box [enclose $box $inst]
  }
  lassign $box x0 y0 x1 y1
  set grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  set near {}
  foreach number $control_clusters {
    if {[inside [dict get $clusters $number centre] $grown]} {
      lappend near [format %02d $number]
    }
  }
  lassign [worst_reach $members $flop_places $flop_reach] worst worst_register worst_spare beyond
  if {$worst_register eq ""} {
    puts [format "  %-19s %9d %-29s %8d %9s %7s  %s" $label [llength $members] [box_um $box] [llength $near] - - -]
    lappend unit_lines 0 "flop reach $label" "no spare flop found"
  } else {
    puts [format "  %-19s %9d %-29s %8d %9.1f %7d  %s to %s" $label [llength $members] [box_um $box] [llength $near] \
      [um $worst] $beyond [unescaped $worst_register] $worst_spare]
    lappend unit_lines [expr {$beyond == 0}] "flop reach $label" \
      [format "worst %.1f um from %s, %d registers beyond %s um" [um $worst] [unescaped $worst_register] $beyond $::env(SPARE_FLOP_REACH)]
  }
  lappend unit_lines [expr {[llength $near] > 0}] "control cluster $label" \
    [expr {[llength $near] ? "clusters [join $near {, }] within [box_um $grown] um" : "none within [box_um $grown] um"}]
}
foreach {ok what detail} $unit_lines {
  judge $ok $what $detail
}

set free_flop_places {}
dict for {kind entry} $flop_kinds {
  if {[dict exists $free_places $kind]} {
    lappend free_flop_places {*}[dict get $free_places $kind]
  }
}
puts ""
puts "Control registers to the nearest free spare flop, beyond $::env(SPARE_FLOP_REACH) um counted, not judged"
puts [format "  %-19s %9s %5s %9s %7s  %s" unit registers free worst_um beyond register]
dict for {unit members} $unit_registers {
  set label [expr {$unit eq "u_solver" ? "u_solver sequencer" : $unit}]
  lassign [worst_reach $members $free_flop_places $flop_reach] worst worst_register worst_spare beyond
  if {$worst_register eq ""} {
    puts [format "  %-19s %9d %5d %9s %7s  %s" $label [llength $members] [expr {[llength $free_flop_places] / 2}] - - -]
    continue
  }
  puts [format "  %-19s %9d %5d %9.1f %7d  %s to %s" $label [llength $members] [expr {[llength $free_flop_places] / 2}] \
    [um $worst] $beyond [unescaped $worst_register] $worst_spare]
}

# ---------------------------------------------------------------- regions
# The three regions of the spare rows, bounded by the SRAM row and its halo
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set sram_west ""
set small_west ""
set small_bottom ""
set large_west ""
set large_bottom ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set b [$inst getBBox]
  set sram_west [expr {$sram_west eq "" ? [$b xMin] : min($sram_west, [$b xMin])}]
  if {[string match *_256x32_* $master]} {
    set small_west   [expr {$small_west eq "" ? [$b xMin] : min($small_west, [$b xMin])}]
    set small_bottom [expr {$small_bottom eq "" ? [$b yMin] : min($small_bottom, [$b yMin])}]
  } elseif {[string match *_512x32_* $master]} {
    set large_west   [expr {$large_west eq "" ? [$b xMin] : min($large_west, [$b xMin])}]
    set large_bottom [expr {$large_bottom eq "" ? [$b yMin] : min($large_bottom, [$b yMin])}]
  }
}
if {$small_west eq "" || $large_west eq ""} {
  stop "regions: the layout lacks the 256x32 or the 512x32 SRAMs"
}
set west_edge  [expr {$sram_west - $halo}]
set large_edge [expr {$large_west - $halo}]
set regions [list \
  west  [list [$core xMin] [$core yMin] $west_edge [$core yMax]] \
  256x32 [list $west_edge [$core yMin] $large_edge [expr {$small_bottom - $halo}]] \
  512x32 [list $large_edge [$core yMin] [$core xMax] [expr {$large_bottom - $halo}]]]

puts ""
puts "Regions of the spare rows"
puts [format "  %-8s %-29s %8s %8s" region box_um clusters control]
set placed 0
set region_lines {}
foreach {name box} $regions {
  set members 0
  set controls 0
  dict for {number cluster} $clusters {
    if {[inside [dict get $cluster centre] $box]} {
      incr members
      incr placed
      incr controls [dict get $cluster control]
    }
  }
  puts [format "  %-8s %-29s %8d %8d" $name [box_um $box] $members $controls]
  set label [expr {$name eq "west" ? "west region" : "region under the $name SRAMs"}]
  lappend region_lines [expr {$members > 0}] $label "$members clusters, $controls of them control"
}
foreach {ok what detail} $region_lines {
  judge $ok $what $detail
}
set stray [expr {$cluster_count - $placed}]
judge [expr {$stray == 0}] "cluster places" "$stray of $cluster_count cluster centres outside the three regions"

# -------------------------------------------------------------- structure
proc tie_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc drivers {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Fault of a spare input that must be on its cluster's tie, or ""
proc tie_fault {inst iterm} {
  set net [$iterm getNet]
  set driver [tie_driver $net]
  if {$driver eq "" || [spare_kind $driver] ne "tie" || [spare_cluster $driver] != [spare_cluster $inst]} {
    return "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [unescaped $net]}]"
  }
  return ""
}

# Fault of a used spare's input, which must be on a driven functional net.
# A reset pin may be held high by a tie cell, as on the design's own
# registers without reset.
proc use_fault {inst iterm} {
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "$pin unconnected"
  }
  set driver [tie_driver $net]
  if {$driver ne "" && !([[$iterm getMTerm] getName] eq "RESET_B" && [string match *tiehi [[$driver getMaster] getName]])} {
    return "$pin on tie net [unescaped $net]"
  }
  if {[drivers $net] == 0} {
    return "$pin on undriven net [unescaped $net]"
  }
  return ""
}

set used [dict create]
foreach inst $used_spares {
  dict set used $inst 1
}

set inputs 0
set untied {}
set open_faults {}
set used_inputs 0
set used_faults {}
set loose {}
set tie_nets 0
set most_loads 0
set flop_clocks {}
set clock_faults {}
foreach inst $spares {
  set kind [spare_kind $inst]
  if {![$inst isFixed]} {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
  if {$kind eq "tie"} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr tie_nets
      set net [$iterm getNet]
      set loads [net_loads $net]
      set most_loads [expr {max($most_loads, $loads)}]
      if {$loads > $tie_pins} {
        lappend open_faults "[$net getName] has $loads loads"
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [spare_cluster [$load getInst]] != [spare_cluster $inst]} {
          lappend open_faults "[$net getName] drives [unescaped [$load getInst]]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend open_faults "[$net getName] reaches a port"
      }
    }
    continue
  }

  # A used scan flop may stay off the chains with its scan input and
  # scan enable both on their tie, or join a chain with both.
  set off_chain 0
  if {[dict exists $used $inst] && [$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    set off_chain [expr {[tie_driver [[$inst findITerm SCD] getNet]] ne "" && [tie_driver [[$inst findITerm SCE] getNet]] ne ""}]
  }

  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $pin eq "CLK"} {
      set driver [tie_driver $net]
      set name [expr {$net eq "NULL" ? "none" : [unescaped $net]}]
      lappend flop_clocks [$inst getName] $name
      if {$net eq "NULL" || $driver ne ""} {
        lappend clock_faults "[$inst getName] CLK on $name"
      }
    } elseif {[$iterm isInputSignal] && [dict exists $used $inst]} {
      incr used_inputs
      set fault [expr {$off_chain && $pin in {SCD SCE} ? [tie_fault $inst $iterm] : [use_fault $inst $iterm]}]
      if {$fault ne ""} {
        lappend used_faults $fault
      }
    } elseif {[$iterm isInputSignal]} {
      incr inputs
      set fault [tie_fault $inst $iterm]
      if {$fault ne ""} {
        lappend untied $fault
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {![dict exists $used $inst]} {
        lappend open_faults "[$inst getName]/$pin on [unescaped $net]"
      } elseif {[drivers $net] > 1} {
        lappend used_faults "[$inst getName]/$pin shares [unescaped $net] with another driver"
      }
    }
  }
}

puts ""
puts "Spare flop clocks"
puts [format "  %-20s %s" flop net]
foreach {flop net} $flop_clocks {
  puts [format "  %-20s %s" $flop $net]
}

if {[llength $free_spares] == 0} {
  judge 0 "free spare inputs" "no free spare found"
} else {
  judge [expr {[llength $untied] == 0}] "free spare inputs" \
    [expr {[llength $untied] ? "[llength $untied] of $inputs inputs not on a tie of their cluster, [listed $untied]" \
                             : "$inputs inputs of [llength $free_spares] free spares, each on a tie cell of its own cluster"}]
}
if {[llength $used_spares] == 0} {
  judge 1 "used spares" "none used"
} else {
  judge [expr {[llength $used_faults] == 0}] "used spares" \
    [expr {[llength $used_faults] ? "[llength $used_faults] faults, [listed $used_faults]" \
                                  : "[llength $used_spares] used, $used_inputs inputs on functional nets or a flop's scan pair on its tie"}]
}
if {$tie_nets == 0} {
  judge 0 "tie nets and outputs" "no tie net found"
} else {
  judge [expr {[llength $open_faults] == 0}] "tie nets and outputs" \
    [expr {[llength $open_faults] ? "[llength $open_faults] faults, [listed $open_faults]" \
                                  : "$tie_nets tie nets of at most $most_loads loads (limit $tie_pins), no free spare output connected"}]
}
if {[llength $spares] == 0} {
  judge 0 "placement status" "no spare cell found"
} else {
  judge [expr {[llength $loose] == 0}] "placement status" \
    [expr {[llength $loose] ? "[llength $loose] not FIXED, [listed $loose]" : "[llength $spares] spares fixed"}]
}
if {[llength $flop_clocks] == 0} {
  judge 0 "flop clocks" "no spare flop found"
} else {
  judge [expr {[llength $clock_faults] == 0}] "flop clocks" \
    [expr {[llength $clock_faults] ? "[listed $clock_faults]" \
                                   : "[expr {[llength $flop_clocks] / 2}] spare flops on [llength [lsort -unique [dict values $flop_clocks]]] clock nets, none tied"}]
}

# ----------------------------------------------------------------- result
puts ""
if {$failures > 0} {
  puts "SPARES FAIL $failures of $judged items"
  exit 1
}
puts "SPARES PASS all $judged items"
