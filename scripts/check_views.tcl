# ============================================================================
# check_views.tcl : hand-off views read as chip integration reads them
# ============================================================================

set views  $::env(VIEW_DIR)
set name   $::env(DESIGN_NAME)
set part   $::env(VIEW_PART)
set failed 0

proc fail {message} {
  puts "VIEWS FAIL $message"
  incr ::failed
}

proc figure {args} {
  puts "VIEWS [join $args { }]"
}

# A missing view or report stops the check as a failure
proc require {path} {
  if {![file readable $path]} {
    puts "VIEWS FAIL cannot read $path"
    exit 1
  }
  return $path
}

proc finish {} {
  if {$::failed > 0} {
    puts "VIEWS FAIL $::part: $::failed faults"
    exit 1
  }
  puts "VIEWS PASS $::part"
}

# ------------------------------------------------------------------ limits
# The specification's clocks and port budgets, as sign-off holds them. Each
# entry is a dict of its keys; lists and strings keep their TOML spelling.
proc read_limits {path} {
  set entries {}
  set entry {}
  foreach line [split [read [open [require $path]]] "\n"] {
    set line [string trim [regsub {#.*} $line {}]]
    if {[regexp {^\[\[(.*)\]\]$} $line -> table]} {
      if {[dict size $entry] > 0} {
        lappend entries $entry
      }
      set entry [dict create table $table]
    } elseif {[regexp {^\[} $line]} {
      if {[dict size $entry] > 0} {
        lappend entries $entry
      }
      set entry {}
    } elseif {[dict size $entry] > 0 && [regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
      dict set entry $key [string map {\[ {} \] {} , { } \" {}} $value]
    }
  }
  if {[dict size $entry] > 0} {
    lappend entries $entry
  }
  return $entries
}

# First entry of a table that matches the name and mode and holds the key
proc limit {table object mode key} {
  foreach entry $::limits {
    if {[dict get $entry table] ne $table || ![dict exists $entry $key]} {
      continue
    }
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} {
      continue
    }
    if {[string match [dict get $entry name] $object]} {
      return [dict get $entry $key]
    }
  }
  return {}
}

set limits {}
foreach path $::env(VIEW_LIMITS) {
  set limits [concat $limits [read_limits $path]]
}

# Functional periods of the design file, which may lie under the
# specification's longest period
set design_periods $::env(VIEW_PERIODS)

proc period {clock mode} {
  if {$mode eq "func" && [dict exists $::design_periods $clock]} {
    return [dict get $::design_periods $clock]
  }
  return [limit timing.clock $clock $mode period_ns]
}

# Interfaces whose budgets are judged, by port pattern
set interfaces {
  tx_in     {tx_in_*}
  tx_out    {tx_out_*}
  det       {det_data*}
  reg_in    {reg_req reg_write reg_addr* reg_wdata*}
  reg_out   {reg_ack reg_rdata*}
  bist_in   {bist_en bist_sel* bist_men bist_wen bist_ren bist_addr* bist_wdata* bist_bm*}
  bist_out  {bist_rdata*}
  scan_in   {scan_in*}
  scan_out  {scan_out*}
}

proc interface_ports {port_names patterns} {
  set matched {}
  foreach pattern $patterns {
    lappend matched {*}[lsearch -all -inline -glob $port_names $pattern]
  }
  return $matched
}

# Least slack of the paths that the options select, 1e30 where none is timed
proc worst_slack {args} {
  set slack 1e30
  foreach path [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc slack_text {slack} {
  if {$slack > 1e29} {
    return none
  }
  return [format "%.3f" $slack]
}

# ===================================================================== LEF
if {$part eq "abstract"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef [require $views/$name.lef]

  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "VIEWS FAIL no macro $name in $views/$name.lef"
    exit 1
  }
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]

  # ----------------------------------------------------------------- size
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
      break
    }
  }
  set die_width  [expr {$::env(CORE_SITES) * double([$site getWidth]) / $dbu + 2 * $::env(CORE_MARGIN_X)}]
  set die_height [expr {$::env(CORE_ROWS) * double([$site getHeight]) / $dbu + 2 * $::env(CORE_MARGIN_Y)}]
  figure lef_size_um [format "%.2f %.2f" $width $height] class [$master getType]
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail [format "LEF size %.2f x %.2f um, floorplan %.2f x %.2f um" $width $height $die_width $die_height]
  }

  # ----------------------------------------------------------------- pins
  # West: the upconverter's I/Q, east: DAC outputs and detector, south:
  # every other signal pin, north: none.
  proc expected_side {pin} {
    switch -glob $pin {
      tx_in_*   { return west }
      tx_out_*  -
      det_data* { return east }
      default   { return south }
    }
  }

  set signal_pins {}
  set supply {}
  set side_count {}
  set side_layers {}
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      set boxes [concat $boxes [$mpin getGeometry]]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supply $pin [list [$mterm getSigType] $boxes]
      continue
    }
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    set layers {}
    foreach box $boxes {
      set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
      lappend layers [[$box getTechLayer] getName]
    }
    if {$x0 == 0} {
      set side west; set along [expr {($y0 + $y1) / 2.0 / $dbu}]
    } elseif {$x1 == [$master getWidth]} {
      set side east; set along [expr {($y0 + $y1) / 2.0 / $dbu}]
    } elseif {$y0 == 0} {
      set side south; set along [expr {($x0 + $x1) / 2.0 / $dbu}]
    } elseif {$y1 == [$master getHeight]} {
      set side north; set along [expr {($x0 + $x1) / 2.0 / $dbu}]
    } else {
      set side inside; set along 0
    }
    dict set signal_pins $pin [list [string tolower [$mterm getIoType]] $side $along [lsort -unique $layers]]
    dict incr side_count $side
    dict lappend side_layers $side {*}$layers
    if {$side ne [expected_side $pin]} {
      fail "pin $pin on the $side edge, expected [expected_side $pin]"
    }
  }
  foreach side {west east south north inside} {
    if {[dict exists $side_count $side]} {
      figure pins_$side [dict get $side_count $side] layers {*}[lsort -unique [dict get $side_layers $side]]
    }
  }

  # West and east pins in bit order from south to north
  proc bus_bits {bus width} {
    set names {}
    for {set b 0} {$b < $width} {incr b} {
      lappend names "$bus\[$b\]"
    }
    return $names
  }
  foreach {side order} [list west [concat [bus_bits tx_in_i 12] [bus_bits tx_in_q 12]] \
                             east [concat [bus_bits tx_out_i 12] [bus_bits tx_out_q 12] [bus_bits det_data 12]]] {
    set last -1
    foreach pin $order {
      if {![dict exists $signal_pins $pin]} {
        fail "no pin $pin"
        continue
      }
      set along [lindex [dict get $signal_pins $pin] 2]
      if {$along <= $last} {
        fail [format "pin %s at y %.2f um is not north of the bit before it (%.2f um)" $pin $along $last]
      }
      set last $along
    }
    figure ${side}_span_um [format "%.2f %.2f" \
      [lindex [dict get $signal_pins [lindex $order 0]] 2] [lindex [dict get $signal_pins [lindex $order end]] 2]]
  }
  foreach pin {clk_ctrl rst_ctrl_n clk_sample rst_sample_n scan_en scan_mode reg_req {reg_rdata[31]} bist_en {bist_rdata[31]}} {
    if {[dict exists $signal_pins $pin]} {
      figure pin_x_um $pin [format "%.2f" [lindex [dict get $signal_pins $pin] 2]]
    }
  }
  for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    set places {}
    foreach pin [list "scan_in\[$k\]" "scan_out\[$k\]"] {
      if {[dict exists $signal_pins $pin]} {
        lappend places [format "%.2f" [lindex [dict get $signal_pins $pin] 2]]
      } else {
        fail "no pin $pin"
      }
    }
    figure scan_chain_pins_x_um $k {*}$places
  }

  # ------------------------------------------------------------- supplies
  # Straps on TopMetal1 over the full height, at the grid's width and pitch
  foreach {net type} {VDD POWER VSS GROUND} {
    if {![dict exists $supply $net] || [lindex [dict get $supply $net] 0] ne $type} {
      fail "no $type pin $net"
      continue
    }
    set straps {}
    set layers {}
    foreach box [lindex [dict get $supply $net] 1] {
      dict incr layers [[$box getTechLayer] getName]
      if {[$box yMin] == 0 && [$box yMax] == [$master getHeight]} {
        lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box dx]) / $dbu}]]
      }
    }
    dict for {layer count} $layers {
      if {$layer ne "TopMetal1"} {
        fail "supply pin $net has $count shapes on $layer"
      }
    }
    set straps [lsort -real -index 0 $straps]
    if {[llength $straps] < 2} {
      fail "supply pin $net has [llength $straps] straps over the full height"
      continue
    }
    set pitches {}
    set widths {}
    for {set k 0} {$k < [llength $straps]} {incr k} {
      lappend widths [format "%.2f" [lindex $straps $k 1]]
      if {$k > 0} {
        lappend pitches [format "%.2f" [expr {[lindex $straps $k 0] - [lindex $straps [expr {$k - 1}] 0]}]]
      }
    }
    set pitches [lsort -unique $pitches]
    set widths  [lsort -unique $widths]
    set first [expr {[lindex $straps 0 0] + [lindex $straps 0 1] / 2}]
    figure supply $net straps [llength $straps] width_um $widths pitch_um $pitches first_x_um [format "%.2f" $first]
    if {$widths != [list [format "%.2f" $::env(TM1_WIDTH)]] || $pitches != [list [format "%.2f" $::env(TM1_PITCH)]]} {
      fail "supply pin $net straps $widths um wide at $pitches um, the grid has $::env(TM1_WIDTH) at $::env(TM1_PITCH)"
    }
  }

  # ---------------------------------------------------------- obstructions
  set blocked {}
  foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
  }
  set blocked [lsort -unique $blocked]
  figure obstruction_layers {*}$blocked
  foreach layer {TopMetal2} {
    if {$layer in $blocked} {
      fail "obstruction on $layer, which belongs to the chip"
    }
  }
  dict for {pin info} $signal_pins {
    if {"TopMetal2" in [lindex $info 3]} {
      fail "pin $pin on TopMetal2"
    }
  }

  # =============================================================== Liberty
  # The three corners' models against the LEF's pins, then timed in a
  # one-instance top against the budgets.
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [require $views/${name}_$corner.lib]
    read_liberty -corner $corner [require $::env(VIEW_CELL_LIB_$corner)]
  }

  foreach corner $corners {
    set lib_pins {}
    foreach lib_pin [get_lib_pins ${name}_$corner/$name/*] {
      dict set lib_pins [get_name $lib_pin] [get_property $lib_pin direction]
    }
    dict for {pin info} $signal_pins {
      if {![dict exists $lib_pins $pin]} {
        fail "$corner model has no pin $pin"
      } elseif {[dict get $lib_pins $pin] ne [lindex $info 0]} {
        fail "$corner model has $pin as [dict get $lib_pins $pin], the LEF as [lindex $info 0]"
      }
    }
    dict for {pin direction} $lib_pins {
      if {![dict exists $signal_pins $pin]} {
        fail "$corner model has pin $pin, which the LEF lacks"
      }
    }
  }

  # One instance of the block, with a top port for every pin
  set buses {}
  dict for {pin info} $signal_pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
      dict set buses $bus [list [lindex $info 0] [expr {max($bit, [expr {[dict exists $buses $bus] ? [lindex [dict get $buses $bus] 1] : 0}])}]]
    } else {
      dict set buses $pin [list [lindex $info 0] -1]
    }
  }
  set top_file [file join $::env(VIEW_WORK) top.v]
  set top [open $top_file w]
  puts $top "module ${name}_top ([join [dict keys $buses] {, }]);"
  dict for {bus info} $buses {
    set range [expr {[lindex $info 1] >= 0 ? "\[[lindex $info 1]:0\] " : ""}]
    puts $top "  [lindex $info 0] $range$bus;"
  }
  set connections {}
  dict for {bus info} $buses {
    lappend connections ".$bus\($bus\)"
  }
  puts $top "  $name u_block ([join $connections {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $top_file
  link_design ${name}_top

  # -------------------------------------------------------- environment
  # The neighbours' drivers and loads as sign-off sets them. The model's
  # arcs carry no derate, so the block's own is put on them here. With
  # ideal clocks the timer would take the model's clock tree path off its
  # pin, so the clocks are propagated.
  set port_names [dict keys $signal_pins]
  foreach clock {clk_sample clk_ctrl} {
    create_clock -name $clock -period [period $clock func] [get_ports $clock]
    lassign [limit timing.clock $clock func uncertainty_ns] hold setup
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold $hold [get_clocks $clock]
  }
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell [limit timing.port clk_sample func driver] [get_ports {clk_sample clk_ctrl}]
  set data_inputs [all_inputs -no_clocks]
  set_driving_cell -lib_cell [limit timing.port tx_in_i func driver] $data_inputs
  set_load [expr {[limit timing.port tx_out_i func load_ff] / 1000.0}] [all_outputs]
  set_timing_derate -early [expr {1.0 - $::env(OCV_DERATE)}]
  set_timing_derate -late  [expr {1.0 + $::env(OCV_DERATE)}]

  # The top's clock reaches the block's pin at time 0, and its neighbours'
  # registers are clocked at the block's mean register arrival, from the
  # views' own report, since the budgets count from it.
  foreach corner $corners {
    set report [require $::env(VIEW_REPORTS)/views_$corner.rpt]
    foreach clock {clk_sample clk_ctrl} {
      set arrival {}
      regexp "mean_arrival +$clock +$corner +(\\S+)" [read [open $report]] -> arrival
      if {$arrival eq ""} {
        puts "VIEWS FAIL $report has no mean arrival of $clock"
        exit 1
      }
      dict set mean $corner $clock $arrival
      figure mean_arrival $corner $clock $arrival
    }
  }

  # ------------------------------------------------------- port timing
  proc clock_of {pin} {
    return [expr {[string match reg_* $pin] ? "clk_ctrl" : "clk_sample"}]
  }

  foreach corner $corners {
    # Budgets move with the mean arrival of the corner: input and output
    # delays are set afresh for each.
    foreach pin $port_names {
      set clock [clock_of $pin]
      set offset [dict get $mean $corner $clock]
      set direction [lindex [dict get $signal_pins $pin] 0]
      set budget [limit timing.port $pin func [expr {$direction eq "input" ? "input_ns" : "output_ns"}]]
      if {$budget eq ""} {
        continue
      }
      lassign $budget least most
      if {$direction eq "input"} {
        set_input_delay -clock $clock -max [expr {$most + $offset}] [get_ports $pin]
        set_input_delay -clock $clock -min [expr {$least + $offset}] [get_ports $pin]
      } else {
        set_output_delay -clock $clock -max [expr {$most - $offset}] [get_ports $pin]
        set_output_delay -clock $clock -min [expr {$least - $offset}] [get_ports $pin]
      }
    }

    foreach {interface patterns} $interfaces {
      set ports [interface_ports $port_names $patterns]
      if {[llength $ports] == 0} {
        fail "no ports of $interface"
        continue
      }
      set direction [lindex [dict get $signal_pins [lindex $ports 0]] 0]
      if {$direction eq "input"} {
        set ends {}
        foreach port $ports {
          lappend ends [get_pins "u_block/$port"]
        }
      } else {
        set ends [get_ports $ports]
      }
      set setup [worst_slack -to $ends -path_delay max -corner $corner]
      set hold  [worst_slack -to $ends -path_delay min -corner $corner]
      figure model $corner $interface [format "setup %.3f hold %.3f" $setup $hold]
      dict set slacks $corner $interface [list $setup $hold]
      if {$setup > 1e29 || $hold > 1e29} {
        fail "$corner model: $interface has no timed arc"
      } elseif {$corner eq "slow" && $setup < 0} {
        fail [format "slow model: %s setup slack %.3f ns against its budget" $interface $setup]
      } elseif {$corner in {slow fast} && $hold < 0} {
        fail [format "%s model: %s hold slack %.3f ns against its budget" $corner $interface $hold]
      }
    }

    # Clock to output of each output interface
    foreach {interface patterns} $interfaces {
      set ports [interface_ports $port_names $patterns]
      if {[llength $ports] == 0 || [lindex [dict get $signal_pins [lindex $ports 0]] 0] ne "output"} {
        continue
      }
      set late -1e30
      set early 1e30
      foreach path [find_timing_paths -to [get_ports $ports] -path_delay max -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
        set late [expr {max($late, [get_property $path arrival])}]
      }
      foreach path [find_timing_paths -to [get_ports $ports] -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
        set early [expr {min($early, [get_property $path arrival])}]
      }
      figure clock_to_output $corner $interface [format "max %.3f min %.3f" $late $early]
      dict set clock_to_output $interface $corner $late
    }
  }

  # With several corners loaded in the writing session, the fast model
  # takes the slow one's clock-to-output.
  dict for {interface by_corner} $clock_to_output {
    if {!([dict get $by_corner slow] > [dict get $by_corner typ] && [dict get $by_corner typ] > [dict get $by_corner fast])} {
      fail [format "clock to output of %s not ordered slow %.3f > typical %.3f > fast %.3f" $interface \
        [dict get $by_corner slow] [dict get $by_corner typ] [dict get $by_corner fast]]
    }
  }
  finish
}

# ===================================================================== SDC
# Each mode's written constraints on the final netlist and parasitics, and
# then the constraints that they were written from, with the corners of
# the writing session. Both must time the layout alike.
if {$part eq "sdc"} {
  set mode $::env(VIEW_MODE)
  set written_file [require $views/${name}_$mode.sdc]
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_verilog [require $views/$name.v]
  link_design $name
  foreach corner $corners {
    read_spef -corner $corner [require $views/${name}_$corner.spef]
  }

  lappend interfaces reset {rst_sample_n rst_ctrl_n}
  set port_names {}
  foreach port [get_ports *] {
    lappend port_names [get_name $port]
  }

  proc time_mode {} {
    set figures {}
    foreach clock [all_clocks] {
      dict set figures clock [get_name $clock] [format "%.3f" [get_property $clock period]]
    }
    foreach corner $::corners {
      dict set figures setup $corner [slack_text [worst_slack -path_delay max -corner $corner]]
      dict set figures hold $corner [slack_text [worst_slack -path_delay min -corner $corner]]
      foreach {interface patterns} $::interfaces {
        set ports [get_ports [interface_ports $::port_names $patterns]]
        set direction [get_property [lindex $ports 0] direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        dict set figures $interface $corner [list \
          [slack_text [worst_slack $side $ports -path_delay max -corner $corner]] \
          [slack_text [worst_slack $side $ports -path_delay min -corner $corner]]]
      }
    }
    with_output_to_variable unconstrained {
      check_setup -verbose -unconstrained_endpoints
    }
    dict set figures unconstrained [regexp -all -line {^\s+\S+} $unconstrained]
    return $figures
  }

  # ------------------------------------------------------------ written
  with_output_to_variable messages {
    read_sdc $written_file
  }
  if {[regexp {not found|does nothing} $messages]} {
    fail "$written_file names objects that the netlist lacks"
  }
  set written [time_mode]

  # How far the register that the budgets refer to lies from the mean
  # arrival at each corner, which a written file cannot follow
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  set text [read [open $written_file]]
  foreach clock [dict keys [dict get $written clock]] {
    if {![regexp "\\-clock \\\[get_clocks \\{$clock\\}\\\] \[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}" $text -> reference]} {
      fail "$mode: no reference pin of $clock in $written_file"
      continue
    }
    set offsets {}
    foreach corner $corners {
      with_output_to_variable arrival {
        report_arrival -scene $corner [get_pins [string map {\\ {}} $reference]]
      }
      regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late
      lappend offsets $corner [format "%+.3f" [expr {($early + $late) / 2 - [mean_clock_arrival $clock $corner]}]]
    }
    figure sdc $mode reference $clock [string map {\\ {}} $reference] offset {*}$offsets
  }

  # ---------------------------------------------------------------- own
  set_mode own
  read_sdc [require $views/constraints/${name}_$mode.sdc]
  set_propagated_clock [all_clocks]
  set own [time_mode]

  # ------------------------------------------------------------ compare
  foreach {key value} $written {
    figure sdc $mode $key $value
  }
  foreach key [lsort -unique [concat [dict keys $written] [dict keys $own]]] {
    if {![dict exists $written $key] || ![dict exists $own $key]} {
      fail "$mode: $key only in one of the written and own constraints"
    } elseif {[dict get $written $key] ne [dict get $own $key]} {
      fail "$mode: $key [dict get $written $key] in the written constraints, [dict get $own $key] in the own ones"
    }
  }
  foreach {clock period} [dict get $written clock] {
    set limit [limit timing.clock $clock $mode period_ns]
    set wanted [period $clock $mode]
    if {$limit eq "" || $period > $limit + 0.0005} {
      fail "$mode: clock $clock period $period ns, over the specification's $limit ns"
    } elseif {abs($period - $wanted) > 0.0005} {
      fail "$mode: clock $clock period $period ns, the design's $wanted ns"
    }
  }
  finish
}
