# ============================================================================
# iqcal_release_1_7.toml : sign-off of release 1.7, a metal-only change
# ============================================================================
include = ["signoff/iqcal.limits.toml", "signoff/iqcal_block.toml"]
design  = "build/release_1_7/design.json"

[files]
synth = "build/release_1_7/synth/iqcal.v"
def   = "build/release_1_7/pnr/final.def"
gds   = "build/release_1_7/pnr/iqcal.gds"

# ---------------------------------------------------------------- modes
# The copy's constraints: release 1.2's, for 8.138 ns, with the comments
# of the reset exceptions of release 1.6
[[mode]]
name = "func"
sdc  = ["build/release_1_7/src/constraints/iqcal_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/release_1_7/src/constraints/iqcal_shift.sdc"]

# ---------------------------------------------------------------- frozen
[frozen]
start  = "build/releases/1.2/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
reason = "Release 1.7 is made on release 1.2's base wafers with new Metal1 to Metal5 and Via1 to Via4 masks only. Every cell, fill included, keeps its master and place, and the supply grid on TopVia1 and TopMetal1 stays as it is. The netlist is not kept, because the change moves the pins of the sample reset's synchronizer flops between the reset net and a constant net."

# ----------------------------------------------------------------- goals
# No cell is added, removed, resized or moved. The change moves six pins
# of four flops between two nets: in each of the two synchronizers of the
# sample reset, the first flop's D from a constant high net to the reset
# net, and both flops' RESET_B from the reset net to that constant net.
# The bound leaves room for neighbours that the router may move.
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
max    = 10

# Mission-mode power on the streaming workload at 122.88 MHz, release
# 1.2's goal; the clock tree's share is recorded.
[[goal]]
figure = "power_mw"
max    = 12.0

[[goal]]
figure = "clock_power_mw"

# Memory test of the six SRAMs through the BIST port, then a calibration
[[extra_bench]]
top      = "iqcal_bist_cal_tb"
files    = ["build/release_1_7/src/tb/iqcal_bist_cal_tb.sv"]
plusargs = [
  "+test=bist_cal +case=cal_basic",
  "+test=bist_cal +case=cal_second +seed=2",
  "+test=powerup +case=cal_second:cal_basic +seed=3",
  "+test=bist_twice +case=cal_basic +seed=4",
]
