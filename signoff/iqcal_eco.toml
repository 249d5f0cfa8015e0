# ============================================================================
# iqcal_eco.toml : sign-off of release 1.5, a metal-only change
# ============================================================================
include = ["signoff/iqcal.limits.toml", "signoff/iqcal_block.toml"]
design  = "build/eco/design.json"

[files]
synth = "build/eco/synth/iqcal.v"
def   = "build/eco/pnr/final.def"
gds   = "build/eco/pnr/iqcal.gds"

# ---------------------------------------------------------------- modes
# Release 1.4's constraints, which the change leaves as they are
[[mode]]
name = "func"
sdc  = ["constraints/iqcal_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iqcal_shift.sdc"]

# ---------------------------------------------------------------- frozen
[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
reason = "Release 1.5 is made on release 1.4's base wafers with new Metal1 to Metal5 and Via1 to Via4 masks only. Every cell, fill included, keeps its master and place, and the supply grid on TopVia1 and TopMetal1 stays as it is. The netlist is not kept, because the change connects spare cells of release 1.4 to its nets."

# ----------------------------------------------------------------- goals
# No cell is added, removed, resized or moved. The change touches 47 nets:
# 23 new nets, 8 register D nets and the solver gate's enable net that
# lose their pin, 5 nets that gain a load and 10 tie nets that lose spare
# inputs. The bound leaves a quarter more for neighbours that the router
# may move, as it moved 30 nets beside release 1.1's 165 (integration
# notes, section 13).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 60

[[goal]]
figure = "period_ns"
max    = 6.510

[[goal]]
figure = "power_mw"
max    = 13.3

[[goal]]
figure = "clock_power_mw"

# Memory test of the six SRAMs through the BIST port, then a calibration
[[extra_bench]]
top      = "iqcal_bist_cal_tb"
files    = ["build/eco/src/tb/iqcal_bist_cal_tb.sv"]
plusargs = [
  "+test=bist_cal +case=cal_basic",
  "+test=bist_cal +case=cal_second +seed=2",
  "+test=powerup +case=cal_second:cal_basic +seed=3",
  "+test=bist_twice +case=cal_basic +seed=4",
]
