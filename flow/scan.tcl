# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

set scan_flop_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# ------------------------------------------------------------- flop swap
# Every flop becomes its scan twin with the same name and connections.
# The scan input stays open until the chains are stitched after placement.
proc swap_scan_flops {} {
  global scan_flop_map
  set db      [ord::get_db]
  set block   [ord::get_db_block]
  set scan_en [port_net scan_en]

  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set master [$db findMaster [dict get $scan_flop_map [[$inst getMaster] getName]]]
    set name   [$inst getName]
    set pins   {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_en
  }
  puts "scan: [llength $flops] flops swapped to scan flops"
}

# ------------------------------------------------------------- stitching
# Flops are ordered by x and cut into chains of equal count. Each chain
# snakes up and down strips of its own x range, from its south-west corner
# to its south-east one. The scan pins are fixed in the floorplan, so the
# chain then starts at its flop nearest scan_in and ends at the one nearest
# scan_out, and the snake fills the rest in its own order.
proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Index in a chain of the sample clock flop nearest a pin. A synchronizer's
# first stage is passed over where it would drive a port.
proc nearest_flop {order pin skip exclude_meta} {
  lassign [pin_centre $pin] pin_x pin_y
  set best -1
  set best_distance Inf
  for {set i 0} {$i < [llength $order]} {incr i} {
    lassign [lindex $order $i] inst x y domain
    if {$domain ne "clk_sample" || $i == $skip} {
      continue
    }
    if {$exclude_meta && [regexp {meta} [$inst getName]]} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $i
    }
  }
  if {$best < 0} {
    error "scan: no sample clock flop can take $pin"
  }
  return $best
}

proc stitch_scan_chains {} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set chains $::env(SCAN_CHAINS)

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lassign [centre $inst] x y
      lappend flops [list $inst $x $y [clock_root [$inst findITerm CLK]]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]

  set lockups 0
  set first 0
  for {set k 0} {$k < $chains} {incr k} {
    set last  [expr {($k + 1) * $total / $chains - 1}]
    set chain [lrange $flops $first $last]
    set first [expr {$last + 1}]

    # Strips, an even number of them, so the snake ends where it starts
    set x_min [lindex $chain 0 1]
    set x_max [lindex $chain end 1]
    set strips [expr {max(2, 2 * round(($x_max - $x_min) / (2.0 * $::env(SCAN_STRIP) * $dbu)))}]
    set strip_w [expr {max(1.0, ($x_max - $x_min + 1.0) / $strips)}]
    foreach domain {clk_sample other} {
      set keyed {}
      foreach flop $chain {
        lassign $flop inst x y clock
        if {($clock eq "clk_sample") == ($domain eq "clk_sample")} {
          set strip [expr {min($strips - 1, int(($x - $x_min) / $strip_w))}]
          lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $flop]
        }
      }
      set snake($domain) [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    }

    # Flops of the control clock form a snake of their own, spliced into
    # the sample clock's snake where it passes nearest
    set order $snake(clk_sample)
    if {[llength $snake(other)] > 0} {
      lassign [lindex $snake(other) 0] head head_x head_y
      set splice 0
      set best Inf
      for {set i 0} {$i < [llength $order] - 1} {incr i} {
        lassign [lindex $order $i] inst x y
        set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
        if {$distance < $best} {
          set best $distance
          set splice $i
        }
      }
      set order [concat [lrange $order 0 $splice] $snake(other) [lrange $order [expr {$splice + 1}] end]]
    }

    # Ends at the pins, both on the sample clock, as the scan pins are
    # timed. A synchronizer's first stage never drives scan_out, since that
    # would carry a metastable value to a port.
    set head [nearest_flop $order "scan_in\[$k\]" -1 0]
    set tail [nearest_flop $order "scan_out\[$k\]" $head 1]
    set middle {}
    for {set i 0} {$i < [llength $order]} {incr i} {
      if {$i != $head && $i != $tail} {
        lappend middle [lindex $order $i]
      }
    }
    set order [concat [list [lindex $order $head]] $middle [list [lindex $order $tail]]]

    # Wire the chain, with a lockup latch where it passes between clocks
    set source [port_net "scan_in\[$k\]"]
    set previous ""
    foreach flop $order {
      lassign $flop inst x y domain
      if {$previous ne "" && [lindex $previous 3] ne $domain} {
        set source [insert_lockup [lindex $previous 0] $source $k $lockups]
        incr lockups
      }
      [$inst findITerm SCD] connect $source
      set source [output_net $inst Q]
      set previous $flop
    }
    connect_scan_out $k $source

    set in_x  [lindex [pin_centre "scan_in\[$k\]"] 0]
    set out_x [lindex [pin_centre "scan_out\[$k\]"] 0]
    puts [format "scan: chain %d %4d flops, x %8.2f to %8.2f um, first flop %6.1f um from scan_in, last %6.1f um from scan_out" \
      $k [llength $order] [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] \
      [expr {(abs([lindex $order 0 1] - $in_x) + [lindex $order 0 2]) / double($dbu)}] \
      [expr {(abs([lindex $order end 1] - $out_x) + [lindex $order end 2]) / double($dbu)}]]
  }
  puts "scan: $total flops in $chains chains, $lockups lockup latches"
}

# The latch is open while the launching clock is low, so the next domain
# captures the launched bit half a period later, whatever the skew.
proc insert_lockup {launch data chain index} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [$db findMaster $::env(LOCKUP_CELL)] "scan_lockup_${chain}_$index"]
  set tie   [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_${chain}_$index"]
  set high  [odb::dbNet_create $block "scan_lockup_high_${chain}_$index"]
  set out   [odb::dbNet_create $block "scan_lockup_q_${chain}_$index"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm Q] connect $out
  lassign [centre $launch] x y
  place_near $latch $x $y
  place_near $tie $x $y
  return $out
}

# The RTL ties scan_out low; the chain's last flop takes over the port, and
# the tie with any buffers behind it goes, net by net, once nothing reads it.
proc connect_scan_out {chain net} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_unread $old
  }
  $bterm connect $net
}

proc remove_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set next "NULL"
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} {
        return
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}
