# ============================================================================
# pdn.tcl : supply nets, core grid and SRAM grid
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------- core grid
# The TopMetal1 straps are the block's supply pins and run to the south
# edge, where the chip feeds them. TopMetal2 above the block belongs to
# the analog neighbour's supply, so the grid stops at TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(M5_WIDTH) -spacing $::env(M5_SPACING) \
  -pitch $::env(M5_PITCH) -offset $::env(M5_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) \
  -pitch $::env(TM1_PITCH) -offset $::env(TM1_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# --------------------------------------------------------------- SRAM grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns. Metal5
# straps cross every column and are joined to it and to TopMetal1 above.
# No halo, so the core grid's TopMetal1 straps run on over the SRAMs and
# reach the last rail under them.
define_pdn_grid -name sram -macro -cells $::env(SRAMS) -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_M5_WIDTH) \
  -pitch $::env(SRAM_M5_PITCH) -offset [expr {$::env(SRAM_M5_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
