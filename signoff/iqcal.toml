# ============================================================================
# iqcal.toml : sign-off configuration of the iqcal hard macro
# ============================================================================
include = ["signoff/iqcal.limits.toml", "signoff/iqcal_block.toml"]
design  = "design.json"

[files]
synth = "build/synth/iqcal.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/iqcal.gds"
