# ============================================================================
# spare_cells.tcl : spare cell names, kinds and the registers they serve
# ============================================================================

# Spare cells are named spare_<cluster>_<kind>_<n>, their tie cells
# spare_<cluster>_tie_<n> and the tie nets spare_<cluster>_low_<n>.

proc spare_kinds {setting} {
  set kinds {}
  foreach {kind master count} $::env($setting) {
    dict set kinds $kind [list $master $count]
  }
  return $kinds
}

proc spare_name {cluster kind index} {
  format "spare_%02d_%s_%d" $cluster $kind $index
}

# Kind of a spare instance, or "" for any other
proc spare_kind {inst} {
  if {[regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
    return $kind
  }
  return ""
}

proc spare_cluster {inst} {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    return [scan $cluster %d]
  }
  return -1
}

# ------------------------------------------------------------- registers
proc is_flop {inst} {
  regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]
}

proc unescaped {inst} {
  string map {\\ {}} [$inst getName]
}

# A register without a reset has its reset pin tied high, in places
# through the buffers and inverters that synthesis put on the tie net
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  for {set level 0} {$level < 32} {incr level} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 1
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 1
}

proc functional_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && [spare_kind $inst] eq ""} {
      lappend registers $inst
    }
  }
  return $registers
}

# Control registers, by unit: the register file, the register port and
# the solver's sequencer. The sequencer's registers are the solver's own
# with an asynchronous reset, outside its divider and multiplier.
proc control_unit {inst} {
  set name [unescaped $inst]
  foreach unit $::env(SPARE_CONTROL_UNITS) {
    if {![string match "$unit/*" $name]} {
      continue
    }
    if {$unit eq "u_solver" && ([regexp {^u_solver/u_(divider|mac)/} $name] || ![has_reset $inst])} {
      return ""
    }
    return $unit
  }
  return ""
}

proc control_registers {block} {
  set registers {}
  foreach inst [functional_registers $block] {
    set unit [control_unit $inst]
    if {$unit ne ""} {
      lappend registers [list $inst $unit]
    }
  }
  return $registers
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
