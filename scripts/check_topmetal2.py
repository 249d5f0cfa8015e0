#!/usr/bin/env python3
# ============================================================================
# check_topmetal2.py : TopMetal2 keep-out and wide-line spacing
# ============================================================================

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# TM2.bR of the kit's layout rules, in um
WIDE_LINE = 5.0
WIDE_SPACE = 5.0
PARALLEL_RUN = 50.0
REPORT_LIMIT = 20


def fail(message):
    print(f"TM2 FAIL {message}")
    sys.exit(1)


def kit_layers(layer_properties, prefix):
    """Every layer and datatype that the kit's layer table names with prefix."""
    layers = {}
    for entry in ElementTree.parse(layer_properties).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if name.startswith(prefix + ".") and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            layers[name] = (int(layer), int(datatype))
    if f"{prefix}.drawing" not in layers:
        fail(f"no {prefix}.drawing in {layer_properties}")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--top", default="iqcal")
    parser.add_argument("--grid-layer", default="TopMetal1", help="a layer the block must draw on")
    args = parser.parse_args()

    for path in (args.gds, args.layers):
        if not Path(path).is_file():
            fail(f"cannot read {path}")

    layers = kit_layers(args.layers, "TopMetal2")
    grid = kit_layers(args.layers, args.grid_layer)[f"{args.grid_layer}.drawing"]
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    errors = 0

    # An empty or foreign layout would pass the checks below unseen
    grid_index = layout.find_layer(*grid)
    if grid_index is None or db.Region(top.begin_shapes_rec(grid_index)).is_empty():
        fail(f"{args.top} has no shape on {args.grid_layer}.drawing {grid[0]}/{grid[1]}, so it is not the block's layout")

    # ------------------------------------------------------------- keep-out
    # Any TopMetal2 shape, label or pin, in the block or in a macro
    drawn = None
    for name, (number, datatype) in sorted(layers.items(), key=lambda item: item[1]):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = 0
        first = None
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            if first is None:
                first = shape.bbox().transformed(iterator.trans())
            shapes += 1
            iterator.next()
        if shapes:
            errors += 1
            print(f"TM2 FAIL {shapes} shapes on {name} ({number}/{datatype}), first at "
                  f"({first.left * dbu:.3f}, {first.bottom * dbu:.3f}) um")
        if name == "TopMetal2.drawing":
            drawn = db.Region(top.begin_shapes_rec(index))
    if errors == 0:
        print(f"TM2 PASS no shape on TopMetal2 ({len(layers)} layers) in {args.top}")

    # ----------------------------------------------------------------- TM2.bR
    # Wide parts are what survives an opening by half the width limit plus
    # one grid step, so a line of exactly 5 um is not wide. Facing edges
    # closer than the space are kept where one edge bounds a wide part over
    # a run of more than 50 um.
    lines = drawn.merged() if drawn is not None else db.Region()
    half = int(round(WIDE_LINE / 2 / dbu)) + 1
    wide_edges = lines.sized(-half).sized(half).edges()
    close = lines.space_check(int(round(WIDE_SPACE / dbu)), False, db.Metrics.Projection)

    violations = []
    for pair in close.each():
        run = 0
        for edge in (pair.first, pair.second):
            run = max(run, (db.Edges([edge]) & wide_edges).length())
        if run * dbu > PARALLEL_RUN:
            violations.append((pair.distance() * dbu, run * dbu, pair.bbox()))

    for space, run, box in violations[:REPORT_LIMIT]:
        print(f"TM2 FAIL TM2.bR space {space:.3f} um beside a wide line over {run:.3f} um at "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
    print(f"TM2 {'FAIL' if violations else 'PASS'} TM2.bR {len(violations)} violations in "
          f"{lines.count()} TopMetal2 polygons")

    if errors or violations:
        sys.exit(1)


if __name__ == "__main__":
    main()
