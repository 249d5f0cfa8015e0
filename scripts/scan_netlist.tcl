# ============================================================================
# scan_netlist.tcl : gate-level netlist of a layout for scan simulation
# ============================================================================

foreach name {SCAN_DEF SCAN_VERILOG TECH_LEF SC_LEF SRAM_LEFS} {
  if {![info exists ::env($name)]} {
    puts "SCAN FAIL $name is not set"
    exit 1
  }
}
foreach path [concat $::env(SCAN_DEF) $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEFS)] {
  if {![file readable $path]} {
    puts "SCAN FAIL cannot read $path"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

# ------------------------------------------------------------ port names
# A Verilog netlist joins every net to the port of the same name. A net
# that carries a port's name without reaching that port would become a
# second driver of it in the netlist, so it fails here.
set block  [ord::get_db_block]
set errors 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    set drivers [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    puts "SCAN FAIL net [$net getName] has the name of a port it is not connected to, driven by [join $drivers {, }]"
    incr errors
  }
}
if {$errors > 0} {
  exit 1
}

write_verilog $::env(SCAN_VERILOG)
puts "SCAN netlist [llength [$block getInsts]] instances written to $::env(SCAN_VERILOG)"
