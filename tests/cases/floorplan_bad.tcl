# ============================================================================
# floorplan_bad.tcl : writes floorplan_bad.def, a placed design with three faults
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/3_place.def

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Only the SRAMs and the ports stay, to keep the case small
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# Faults: one SRAM turned over, one west pin moved to the north edge and
# one scan pin moved 4.8 um east along the south edge
foreach inst [$block getInsts] {
  if {[string match *u_sram_cap0b* [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation [$box xMax] [$box yMax]
  }
}
set pin  [lindex [[$block findBTerm {tx_in_q[5]}] getBPins] 0]
set box  [lindex [$pin getBoxes] 0]
set top  [[$block getDieArea] yMax]
set x    [expr {1000 * $dbu}]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {$top - 400}] [expr {$x + 200}] $top

set pin   [lindex [[$block findBTerm {scan_in[3]}] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set shift [expr {round(4.8 * $dbu)}]
set layer [$box getTechLayer]
set x0    [expr {[$box xMin] + $shift}]
set x1    [expr {[$box xMax] + $shift}]
set y0    [$box yMin]
set y1    [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1

set scratch $::env(BUILD_DIR)/floorplan_bad.def
write_def $scratch
set source [open $scratch]
set case   [open tests/cases/floorplan_bad.def w]
puts $case "# Written by tests/cases/floorplan_bad.tcl from a placed iqcal layout."
puts -nonewline $case [read $source]
close $source
close $case
