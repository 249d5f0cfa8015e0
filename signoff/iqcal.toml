# ============================================================================
# iqcal.toml : sign-off configuration of the iqcal hard macro
# ============================================================================
include = ["signoff/iqcal.limits.toml", "signoff/iqcal_block.toml"]
design  = "design.json"

[files]
synth = "build/synth/iqcal.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/iqcal.gds"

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
