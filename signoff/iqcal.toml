# ============================================================================
# iqcal.toml : sign-off configuration of the iqcal hard macro
# ============================================================================
include = ["signoff/iqcal.limits.toml", "signoff/iqcal_block.toml"]
design  = "design.json"

[files]
synth = "build/synth/iqcal.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/iqcal.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/iqcal_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iqcal_shift.sdc"]

# ---------------------------------------------------------------- frozen
# Release 1.4 is release 1.3 with spare cells in the base layers and drops
# in for it. make release-1.3 rebuilds release 1.3's final layout from its
# commit.
[frozen]
start  = "build/releases/1.3/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.4 keeps the ports, pin shapes, pin order and outline of release 1.3. Placement, netlist, clock tree and base layers are not kept, because release 1.4 adds spare cells for metal-only changes after global placement and is placed and routed anew around them."

# ----------------------------------------------------------------- goals
# The period of the speed grade, and mission-mode power on the streaming
# workload at 153.6 MHz: release 1.2's 9.695 mW scaled by frequency, plus
# a tenth for the cells that the faster clock upsizes, as for release 1.3.
# The clock tree's share is recorded.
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
files    = ["tb/iqcal_bist_cal_tb.sv"]
plusargs = [
  "+test=bist_cal +case=cal_basic",
  "+test=bist_cal +case=cal_second +seed=2",
  "+test=powerup +case=cal_second:cal_basic +seed=3",
  "+test=bist_twice +case=cal_basic +seed=4",
]
