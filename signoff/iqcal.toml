# ============================================================================
# iqcal.toml : sign-off configuration of the iqcal hard macro
# ============================================================================
include = ["signoff/iqcal.limits.toml", "signoff/iqcal_block.toml"]
design  = "design.json"

[files]
synth = "build/synth/iqcal.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/iqcal.gds"

# ---------------------------------------------------------------- frozen
# Release 1.2 is a new implementation from the RTL and drops in for
# release 1.1, whose final layout make release-1.1 rebuilds from its commit.
[frozen]
start  = "build/releases/1.1/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.2 keeps the ports, pin shapes, pin order and outline of release 1.1. Placement, netlist, clock tree and base layers are not kept, because release 1.2 is placed and routed anew from RTL with clock gates."

# ----------------------------------------------------------------- goals
# Mission-mode power on the streaming workload, from the estimate of the
# specification's power section; the clock tree's share is recorded.
[[goal]]
figure = "power_mw"
max    = 12.0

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
