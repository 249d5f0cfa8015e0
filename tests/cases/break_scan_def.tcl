# ============================================================================
# break_scan_def.tcl : placed design with one scan flop off the chains
# ============================================================================
# skip:   a functional flop is cut out of its chain, which closes behind it
# rename: a spare flop loses its spare name
# master: a spare flop becomes another scan cell

foreach name {CASE_DEF CASE_OUT CASE_MODE TECH_LEF SC_LEF SRAM_LEFS} {
  if {![info exists ::env($name)]} {
    puts "CASE FAIL $name is not set"
    exit 1
  }
}
source [file join [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}] spare_cells.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set insts [lmap entry [lsort -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {lindex $entry 1}]
set flop_kinds [spare_kinds SPARE_FLOPS]

proc scan_flop {inst} {
  expr {$inst ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net on the scan input of a scan flop
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [scan_flop [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ------------------------------------------------------------------ skip
# The first flop by name whose scan input comes straight from a scan flop
# and whose output feeds the next scan flop straight, so the chain can be
# closed with one wire and no buffer in between.
proc skip_flop {} {
  foreach inst $::insts {
    if {![scan_flop $inst] || [spare_kind $inst] ne ""} {
      continue
    }
    set scan_in [[$inst findITerm SCD] getNet]
    set output  [[$inst findITerm Q] getNet]
    if {$scan_in eq "NULL" || $output eq "NULL"} {
      continue
    }
    set source [driver $scan_in]
    set next   [scan_loads $output]
    if {$source eq "NULL" || [[$source getMTerm] getName] ne "Q" || ![scan_flop [$source getInst]] || [llength $next] != 1} {
      continue
    }
    set successor [lindex $next 0]
    $successor disconnect
    $successor connect $scan_in
    [$inst findITerm SCD] disconnect
    return $inst
  }
  return ""
}

# ----------------------------------------------------------------- spares
proc first_spare_flop {} {
  foreach inst $::insts {
    if {[dict exists $::flop_kinds [spare_kind $inst]]} {
      return $inst
    }
  }
  return ""
}

proc rename_flop {} {
  set inst [first_spare_flop]
  if {$inst ne ""} {
    $inst rename [regsub {^spare_} [$inst getName] extra_]
  }
  return $inst
}

proc swap_flop {} {
  set inst [first_spare_flop]
  if {$inst eq ""} {
    return ""
  }
  set master [[$inst getMaster] getName]
  set other  [[ord::get_db] findMaster [regsub {_\d+$} $master [expr {[string match *_1 $master] ? "_2" : "_1"}]]]
  if {$other eq "NULL" || ![$inst swapMaster $other]} {
    return ""
  }
  return $inst
}

# ------------------------------------------------------------------ write
set inst [switch -- $::env(CASE_MODE) {
  skip    { skip_flop }
  rename  { rename_flop }
  master  { swap_flop }
  default { puts "CASE FAIL unknown mode $::env(CASE_MODE)"; exit 1 }
}]
if {$inst eq ""} {
  puts "CASE FAIL no flop for $::env(CASE_MODE) in $::env(CASE_DEF)"
  exit 1
}
write_def $::env(CASE_OUT)
puts "CASE $::env(CASE_MODE) flop [unescaped $inst] [[$inst getMaster] getName]"
