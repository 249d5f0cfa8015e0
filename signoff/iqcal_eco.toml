# ============================================================================
# iqcal_eco.toml : sign-off of release 1.1, an ECO on release 1.0
# ============================================================================
include = ["signoff/iqcal.limits.toml", "signoff/iqcal_block.toml"]
design  = "build/eco/design.json"

[files]
synth = "build/eco/synth/iqcal.v"
def   = "build/eco/pnr/final.def"
gds   = "build/eco/pnr/iqcal.gds"

# ---------------------------------------------------------------- frozen
[frozen]
start = "build/pnr/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# Release 1.1 adds its flag, set and clear logic and read path to the
# release 1.0 layout and keeps the ports, pin shapes and order, outline and
# the place of every start cell. Not kept, because the change needs them:
# the netlist and its logic (two registers and their cones are new), the
# clock tree (its sink list gains both new registers, on leaf buffers that
# had a free load) and the base layers (new cells on free sites, new wires
# on the signal layers). Fill cells give way to the new cells and are not
# counted by the placement item.

# ----------------------------------------------------------------- goals
# From the estimate written before the first sign-off run: 81 cells of the
# copied clip detector, 10 gates of set, clear and read, 2 flops, and up to
# 7 hold buffers from the timing repair; no start cell removed, resized or
# moved; the nets of the new cells and the existing nets that they join,
# about 170, with room for wires that the router moves beside them.
[[goal]]
figure = "cells_added"
max    = 100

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
max    = 250
