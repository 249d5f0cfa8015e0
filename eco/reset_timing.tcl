# ============================================================================
# reset_timing.tcl : paths from the sample reset's synchronizers through the
#                    registers it clears, at one corner
# ============================================================================
# The timer stops at a register's clear pin, where it checks recovery and
# removal. Here it also follows the clear and preset arcs to Q, so that a
# register without a reset that takes a cleared value is timed from the
# synchronizer's edge like any other path. A data path that misses its
# edge fails.

set corner $::env(TIMING_CORNER)

set_thread_count $::env(PNR_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}

proc build_file {name} {
  file join $::env(BUILD_DIR) $name
}
source [file join $::env(FLOW_DIR) corners.tcl]

set sta_preset_clear_arcs_enabled 1
read_db [build_file 6_final.odb]
set spef [build_file final_$corner.spef]
read_spef $spef
set ::clock_tree_built 1
read_mode_constraints $::env(TIMING_SDC)
read_spef $spef

# ------------------------------------------------------------- launches
# Each synchronizer with its own clock. Paths into the other clock's
# registers cross to its synchronizers, as every crossing does, and are
# not timed here.
set launches {u_sample_rst_sync clk_sample u_sample_rst_ctrl_sync clk_ctrl}
foreach {sync clock} $launches {
  set cells [get_cells -quiet "$sync/sync*"]
  if {[llength $cells] != 1} {
    error "reset_timing: [llength $cells] second flops in $sync, expected 1"
  }
}

# ----------------------------------------------------------------- paths
# One path to each endpoint. Clear and preset pins are recovery and
# removal checks, which sign-off times. A data pin of a register that the
# reset clears takes nothing while the reset holds it. The rest are the
# registers and clock gates that the reset does not clear. The front end's
# must take whole values at the next edge. The sample clock's tree brings
# the clear late in the clock, so those may take mixed values at the
# first edge after the reset enters (specification, section 9) and must
# be whole at the second: their setup slack plus one period.
# A failing case names its report apart, so that it leaves the run's own
set name [expr {[info exists ::env(TIMING_NAME)] ? $::env(TIMING_NAME) : "reset_paths"}]
set report [build_file reports/${name}_$corner.rpt]
set rdata_worst 1e9
set handle [open $report.new w]
set failed 0
foreach {delay label} {max setup min hold} {
  foreach {sync clock} $launches {
    set from [get_cells "$sync/sync*"]
    set period [get_property [get_clocks $clock] period]
    set paths {}
    foreach path [find_timing_paths -from $from -to [get_clocks $clock] -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend paths [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set cleared [dict create]
    set worst_clear 1e9
    foreach row $paths {
      lassign $row pin slack
      if {[regexp {^(.*)/(RESET_B|SET_B)$} $pin -> inst]} {
        dict set cleared $inst 1
        set worst_clear [expr {min($worst_clear, $slack)}]
      }
    }
    set held 0
    set free 0
    set late 0
    set worst 1e9
    set worst_pin ""
    foreach row $paths {
      lassign $row pin slack
      if {[regexp {/(RESET_B|SET_B)$} $pin]} {
        continue
      }
      if {[dict exists $cleared [file dirname $pin]]} {
        incr held
        continue
      }
      incr free
      if {$label eq "setup" && $clock eq "clk_sample" && [string match u_regs/port_rdata* $pin]} {
        set rdata_worst [expr {min($rdata_worst, $slack)}]
      }
      if {$slack < 0} {
        incr late
        puts $handle [format "%-5s %-10s %9.4f ns %s" $label $clock $slack $pin]
      }
      if {$slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
    }
    if {[dict size $cleared] == 0 || $free == 0} {
      error "reset_timing: $clock: [dict size $cleared] cleared registers and $free other endpoints at $label"
    }
    set bound [expr {$label eq "setup" && $clock eq "clk_sample" ? $worst + $period : $worst}]
    puts $handle [format "%-5s %-10s cleared %5d (worst clear pin %.4f ns), data pins held %5d" \
                    $label $clock [dict size $cleared] $worst_clear $held]
    puts $handle [format "%-5s %-10s not cleared %5d, %5d late at the first edge, worst %.4f ns at %s, judged %.4f ns" \
                    $label $clock $free $late $worst $worst_pin $bound]
    set to [expr {[string first / $worst_pin] < 0 ? [get_ports $worst_pin] : [get_pins $worst_pin]}]
    report_checks -from $from -to $to -path_delay $delay \
      -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $report.path
    set path_handle [open $report.path]
    puts $handle [read $path_handle]
    close $path_handle
    file delete $report.path
    puts "FIGURE reset_paths_${corner}_${label}_${clock}_cleared [dict size $cleared]"
    puts "FIGURE reset_paths_${corner}_${label}_${clock}_endpoints $free"
    puts "FIGURE reset_paths_${corner}_${label}_${clock}_late $late"
    puts "FIGURE reset_paths_${corner}_${label}_${clock}_ns [format %.4f $worst]"
    puts "FIGURE reset_paths_${corner}_${label}_${clock}_judged_ns [format %.4f $bound]"
    if {$bound < 0} {
      puts "RESET FAIL $corner $label $clock slack [format %.4f $bound] ns into a register or gate that the reset does not clear"
      set failed 1
    }
  }
}

# ------------------------------------------------------- access strobe
# The register file's read data loads on access = req_sync and not
# port_ack. If port_ack's clear reaches the strobe's gate before
# req_sync's, the strobe pulses high while the read data is held under
# the front end's acknowledge, and the data stays whole only if the pulse
# has passed port_rdata's data pins by the next edge. The check fails
# where the order is so and port_rdata's paths from the reset miss the
# first edge. Times of the order count from the last driver of the reset
# tree that both clears pass.
# The strobe's gate is found by its inputs, since synthesis names it: the
# nor2b with B_N on req_sync and A on port_ack, through repair's buffers.
proc source_net {net} {
  for {set step 0} {$step < 20} {incr step} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return $net
    }
    set cell [get_cells -of_objects $driver]
    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
      return $net
    }
    set net [get_nets -of_objects [get_pins "[get_full_name $cell]/A"]]
  }
  error "reset_timing: more than 20 buffers behind [get_full_name $net]"
}
set ack_flop [get_cells {u_regs/port_ack*}]
set req_flop [get_cells {u_regs/u_req_sync/q*}]
if {[llength $ack_flop] != 1 || [llength $req_flop] != 1} {
  error "reset_timing: [llength $ack_flop] port_ack and [llength $req_flop] req_sync flops, expected one each"
}
set ack_net [get_full_name [get_nets -of_objects [get_pins -of_objects $ack_flop -filter "name == Q"]]]
set gates {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $req_flop -filter "name == Q"]]] {
  if {![regexp {^(.*)/B_N$} [get_full_name $pin] -> name]} {
    continue
  }
  set cell [get_cells $name]
  if {[get_property $cell ref_name] eq "sg13g2_nor2b_1"
      && [get_full_name [source_net [get_nets -of_objects [get_pins "$name/A"]]]] eq $ack_net} {
    lappend gates $cell
  }
}
if {[llength $gates] != 1} {
  error "reset_timing: [llength $gates] nor2b gates of port_ack and req_sync, expected the access strobe's alone"
}
set gate [lindex $gates 0]
# The drivers on the way from a flop's clear pin back through the reset
# tree's buffers, nearest first
proc clear_drivers {flop} {
  set net [get_nets -of_objects [get_pins -of_objects $flop -filter "name == RESET_B"]]
  set drivers {}
  for {set step 0} {$step < 40} {incr step} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "reset_timing: [get_full_name $net] has [llength $driver] drivers"
    }
    lappend drivers [get_full_name $driver]
    set cell [get_cells -of_objects $driver]
    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
      return $drivers
    }
    set net [get_nets -of_objects [get_pins "[get_full_name $cell]/A"]]
  }
  error "reset_timing: more than 40 buffers behind the clear of [get_full_name $flop]"
}
# The two legs part at the last driver that both clears pass
set ack_drivers [clear_drivers $ack_flop]
set common ""
foreach driver [clear_drivers $req_flop] {
  if {[lsearch -exact $ack_drivers $driver] >= 0} {
    set common $driver
    break
  }
}
if {$common eq ""} {
  error "reset_timing: the clears of port_ack and req_sync share no driver"
}
set sync_cell [get_cells "u_sample_rst_sync/sync*"]

# The delay of one leg, from the common driver to a pin of the gate, on
# the path through both that has the given delay
proc leg {from common pin delay} {
  set path [find_timing_paths -from $from -through [get_pins $common] -through [get_pins $pin] \
              -path_delay $delay -group_path_count 1]
  if {[llength $path] != 1} {
    error "reset_timing: no $delay path from the reset through $common to $pin"
  }
  set start ""
  set end ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq $common} {
      set start [get_property $point arrival]
    } elseif {$name eq $pin} {
      set end [get_property $point arrival]
    }
  }
  if {$start eq "" || $end eq ""} {
    error "reset_timing: the $delay path misses $common or $pin"
  }
  expr {$end - $start}
}
set ack_pin "[get_full_name $gate]/A"
set req_pin "[get_full_name $gate]/B_N"
if {[get_full_name [get_nets -of_objects [get_pins $req_pin]]] ne [get_full_name [get_nets -of_objects [get_pins -of_objects $req_flop -filter "name == Q"]]]} {
  error "reset_timing: $req_pin is not on req_sync"
}
set req_late  [leg $sync_cell $common $req_pin max]
set ack_early [leg $sync_cell $common $ack_pin min]
set margin [expr {$ack_early - $req_late}]
puts $handle [format "access strobe: from %s, req_sync at B_N late %.4f ns, port_ack at A early %.4f ns, margin %.4f ns" \
                $common $req_late $ack_early $margin]
puts $handle [format "access strobe: port_rdata's data pins at the first edge, worst %.4f ns" $rdata_worst]
puts "FIGURE reset_paths_${corner}_access_margin_ns [format %.4f $margin]"
puts "FIGURE reset_paths_${corner}_port_rdata_ns [format %.4f $rdata_worst]"
if {$rdata_worst > 1e8} {
  error "reset_timing: no path from the reset to port_rdata's data pins"
}
if {$margin < 0 && $rdata_worst < 0} {
  puts "RESET FAIL $corner access strobe: port_ack's clear leads req_sync's by [format %.4f [expr {-$margin}]] ns\
    and port_rdata misses the first edge by [format %.4f [expr {-$rdata_worst}]] ns"
  set failed 1
}
close $handle
file rename -force $report.new $report

if {$failed} {
  exit 1
}
puts "RESET PASS $corner"
