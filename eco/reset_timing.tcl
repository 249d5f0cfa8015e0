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
set report [build_file reports/reset_paths_$corner.rpt]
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
# port_ack. Both flops are cleared from one net, and req_sync's fall must
# reach the strobe's gate before port_ack's, or the strobe pulses high
# while the read data is taken under the front end's acknowledge. Times
# count from that net's driver, the last point the two paths share.
set gate [get_cells {u_regs/_1121_}]
if {[get_property $gate ref_name] ne "sg13g2_nor2b_1"} {
  error "reset_timing: the access strobe's gate is not a nor2b"
}
set ack_flop [get_cells {u_regs/port_ack*}]
set req_flop [get_cells {u_regs/u_req_sync/q*}]
set clear_net [get_nets -of_objects [get_pins -of_objects $ack_flop -filter "direction == input && name == RESET_B"]]
if {[get_full_name $clear_net] ne [get_full_name [get_nets -of_objects [get_pins -of_objects $req_flop -filter "name == RESET_B"]]]} {
  error "reset_timing: port_ack and req_sync are cleared from different nets"
}
set common [get_full_name [get_pins -of_objects $clear_net -filter "direction == output"]]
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
puts "FIGURE reset_paths_${corner}_access_margin_ns [format %.4f $margin]"
if {$margin < 0} {
  puts "RESET FAIL $corner access strobe: port_ack's clear leads req_sync's by [format %.4f [expr {-$margin}]] ns"
  set failed 1
}
close $handle
file rename -force $report.new $report

if {$failed} {
  exit 1
}
puts "RESET PASS $corner"
