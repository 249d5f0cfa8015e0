# ============================================================================
# slack_by_group.tcl : setup slack of a routed layout by register group
# ============================================================================

foreach name {SLACK_DEF SLACK_SDC SLACK_SPEF SLACK_LIBS SLACK_LIMIT TECH_LEF SC_LEF SRAM_LEFS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "SLACK FAIL $name is not set"
    exit 1
  }
}
foreach path [concat $::env(SLACK_DEF) $::env(SLACK_SDC) $::env(SLACK_SPEF) $::env(SLACK_LIBS)] {
  if {![file readable $path]} {
    puts "SLACK FAIL cannot read $path"
    exit 1
  }
}

# ------------------------------------------------------------ design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_def $::env(SLACK_DEF)

set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

# ------------------------------------------------------------ groups
# A group is a register name without its bit index, a macro or a port, so
# every bit of one bus falls in one group at each end.
proc group_of {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z_0-9]+$} $name {} name
  regsub -all {\\} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {\$.*$} $name {} name
  return $name
}

set limit $::env(SLACK_LIMIT)
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
             -slack_max $limit -sort_by_slack]

set worst [dict create]
set count [dict create]
foreach path $paths {
  set key "[group_of [get_property $path startpoint]] -> [group_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
  dict incr count $key
}

# ------------------------------------------------------------ report
puts [format "SLACK %-9s %5s  %s" worst ends "start -> end"]
foreach {key value} [lsort -real -stride 2 -index 1 $worst] {
  puts [format "SLACK %9.3f %5d  %s" $value [dict get $count $key] $key]
}
set failing 0
set total 0.0
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
}
puts [format "SLACK endpoints under %.3f ns: %d, under 0: %d (total %.3f ns), worst %.3f ns" $limit [llength $paths] \
        $failing $total [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : $limit}]]
