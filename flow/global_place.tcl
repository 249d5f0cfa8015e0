# ============================================================================
# global_place.tcl : global placement and scan stitching
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_stage 2_floorplan

# -------------------------------------------------------- global placement
# Timing-driven placement also buffers the scan enable, which reaches every
# flop since the swap, into a tree within the fanout limit.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# ------------------------------------------------------------- scan chains
stitch_scan_chains

write_stage 3_1_global_place
