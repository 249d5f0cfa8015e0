#!/usr/bin/env python3
# ============================================================================
# make_topmetal2_gds.py : TopMetal2 lines around the TM2.bR limits
# ============================================================================
# Only the first pair and the ring break TM2.bR. The other pairs are each
# just inside one of its three limits: width, space and parallel run.

import sys

import klayout.db as db

TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)

# width of each line, space, run (um)
PAIRS = [
    (8.0, 3.0, 100.0),
    (8.0, 5.0, 100.0),
    (8.0, 3.0, 50.0),
    (5.0, 3.0, 100.0),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("iqcal")
layer = layout.layer(*TOPMETAL2)

y = 0.0
for width, space, run in PAIRS:
    top.shapes(layer).insert(db.DBox(0.0, y, run, y + width))
    top.shapes(layer).insert(db.DBox(0.0, y + width + space, run, y + 2 * width + space))
    y += 2 * width + space + 40.0

# Ring of two 9.5 um sides with a slot of 3 um between them
ring = db.Region(db.Box(0, int(y * 1000), 120000, int(y * 1000) + 22000))
ring -= db.Region(db.Box(10000, int(y * 1000) + 9500, 110000, int(y * 1000) + 12500))
top.shapes(layer).insert(ring)

# One TopMetal1 strap, as every layout of the block has
top.shapes(layout.layer(*TOPMETAL1)).insert(db.DBox(0.0, -20.0, 200.0, -16.0))

layout.write(sys.argv[1])
