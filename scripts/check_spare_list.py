#!/usr/bin/env python3
# ============================================================================
# check_spare_list.py : hand-off spare list against the views
# ============================================================================

import argparse
import csv
import json
import math
import os
import re
import sys
from pathlib import Path

import klayout.db as db

COLUMNS = ["instance", "kind", "cell", "cluster", "control", "x_um", "y_um", "orientation", "clock"]
ROTATED = {"W", "E", "FW", "FE"}
faults = 0


def fail(message):
    global faults
    print(f"VIEWS FAIL {message}")
    faults += 1


def stop(message):
    print(f"VIEWS FAIL {message}")
    sys.exit(1)


def require(path):
    if not Path(path).is_file():
        stop(f"cannot read {path}")
    return path


def read(path):
    return Path(require(path)).read_text()


def setting(name):
    if not os.environ.get(name, "").strip():
        stop(f"setting {name} is not set")
    return os.environ[name].split()


def kinds(name):
    words = setting(name)
    return {words[k]: (words[k + 1], int(words[k + 2])) for k in range(0, len(words), 3)}


# Size and tied input pins of each cell. The clock pin is not tied.
def cell_views(lef_text):
    views = {}
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\b", lef_text, re.MULTILINE | re.DOTALL):
        body = match.group(2)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.MULTILINE)
        inputs = [pin for pin, direction in re.findall(r"^\s*PIN (\S+)\n\s*DIRECTION (\w+)", body, re.MULTILINE)
                  if direction == "INPUT" and pin != "CLK"]
        views[match.group(1)] = (float(size.group(1)), float(size.group(2)), len(inputs))
    return views


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spares")
    parser.add_argument("netlist")
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--cells", required=True, help="standard cell LEF")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top", default="iqcal")
    parser.add_argument("--macro", action="append", default=[], help="SRAM master")
    args = parser.parse_args()

    # ------------------------------------------------------------ settings
    logic = kinds("SPARE_LOGIC")
    flops = kinds("SPARE_FLOPS")
    tie_cell = setting("SPARE_TIE")[0]
    tie_pins = int(setting("SPARE_TIE_PINS")[0])
    clusters = int(setting("SPARE_CLUSTERS")[0])
    control = int(setting("SPARE_CONTROL")[0])
    masters = {kind: master for kind, (master, _) in {**logic, **flops}.items()}
    masters["tie"] = tie_cell
    clock_ports = {clock["port"] for clock in json.loads(read(args.design))["clocks"]}

    cells = cell_views(read(args.cells))
    for master in masters.values():
        if master not in cells:
            stop(f"no cell {master} in {args.cells}")

    # Logic inputs and flop inputs sit on tie cells of their own
    logic_pins = sum(cells[master][2] * count for master, count in logic.values())
    flop_pins = sum(cells[master][2] * count for master, count in flops.values())
    expected = {kind: count * clusters for kind, (_, count) in logic.items()}
    expected.update({kind: count * control for kind, (_, count) in flops.items()})
    expected["tie"] = math.ceil(logic_pins / tie_pins) * clusters + math.ceil(flop_pins / tie_pins) * control

    # ---------------------------------------------------------------- list
    lines = read(args.spares).splitlines()
    if not lines or not lines[0].startswith("# Generated"):
        stop(f"{args.spares} does not begin with its generator line")
    reader = csv.reader(lines[1:])
    header = next(reader, [])
    if header != COLUMNS:
        stop(f"{args.spares} columns {','.join(header)}, expected {','.join(COLUMNS)}")
    rows = {}
    for number, fields in enumerate(reader, start=3):
        if len(fields) != len(COLUMNS):
            stop(f"{args.spares} line {number} has {len(fields)} fields")
        row = dict(zip(COLUMNS, fields))
        try:
            row["x"], row["y"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            stop(f"{args.spares} line {number} has no place")
        if row["instance"] in rows:
            fail(f"{row['instance']} is listed twice")
        rows[row["instance"]] = row

    # ------------------------------------------------------------- netlist
    netlist = {name: cell for cell, name in
               re.findall(r"^\s*(\w+)\s+(spare_\w+)\s*\(", read(args.netlist), re.MULTILINE)}
    for name in sorted(set(netlist) - set(rows)):
        fail(f"{name} ({netlist[name]}) is in the netlist but not in the spare list")
    for name in sorted(set(rows) - set(netlist)):
        fail(f"{name} is in the spare list but not in the netlist")
    for name in sorted(set(rows) & set(netlist)):
        if rows[name]["cell"] != netlist[name]:
            fail(f"{name} is {rows[name]['cell']} in the spare list and {netlist[name]} in the netlist")

    # ------------------------------------------------------ kinds, clusters
    counts = {kind: 0 for kind in masters}
    control_of = {}
    for name, row in rows.items():
        match = re.fullmatch(r"spare_(\d{2})_([a-z0-9]+)_\d+", name)
        if not match or match.group(1) != row["cluster"] or match.group(2) != row["kind"]:
            fail(f"{name} does not match its cluster {row['cluster']} and kind {row['kind']}")
            continue
        kind = row["kind"]
        if kind not in masters:
            fail(f"{name} has kind {kind}, which the settings lack")
            continue
        counts[kind] += 1
        if row["cell"] != masters[kind]:
            fail(f"{name} of kind {kind} is {row['cell']}, the settings give {masters[kind]}")
        if control_of.setdefault(row["cluster"], row["control"]) != row["control"]:
            fail(f"cluster {row['cluster']} is marked control both yes and no")
        if kind in flops and row["control"] != "yes":
            fail(f"{name} is a flop in cluster {row['cluster']}, which is not marked control")
    print("VIEWS spare_kinds " + " ".join(f"{kind} {counts[kind]}" for kind in masters))
    for kind in masters:
        if counts[kind] != expected[kind]:
            fail(f"spare list has {counts[kind]} {kind} cells, the settings give {expected[kind]}")
    marked = sum(1 for value in control_of.values() if value == "yes")
    print(f"VIEWS spare_clusters {len(control_of)} control {marked}")
    if len(control_of) != clusters:
        fail(f"spare list has {len(control_of)} clusters, the settings give {clusters}")
    if marked != control:
        fail(f"spare list has {marked} control clusters, the settings give {control}")

    # -------------------------------------------------------------- places
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", read(args.lef), re.MULTILINE)
    if not size:
        stop(f"no SIZE in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(require(args.gds))
    top = layout.cell(args.top)
    if top is None:
        stop(f"no cell {args.top} in {args.gds}")
    srams = []
    for instance in top.each_inst():
        if instance.cell.name in args.macro:
            box = instance.dbbox()
            srams.append((instance.cell.name, (box.left, box.bottom, box.right, box.top)))
    if args.macro and not srams:
        stop(f"no SRAM in {args.gds}")

    for name, row in sorted(rows.items()):
        if row["cell"] not in cells:
            continue
        cell_width, cell_height = cells[row["cell"]][:2]
        if row["orientation"] in ROTATED:
            cell_width, cell_height = cell_height, cell_width
        box = (row["x"], row["y"], row["x"] + cell_width, row["y"] + cell_height)
        place = f"({row['x']:.2f}, {row['y']:.2f}) um"
        if box[0] < -0.001 or box[1] < -0.001 or box[2] > width + 0.001 or box[3] > height + 0.001:
            fail(f"{name} at {place} is outside the outline of {width:.2f} x {height:.2f} um")
        for sram, sram_box in srams:
            if overlap(box, sram_box):
                fail(f"{name} at {place} overlaps {sram} at ({sram_box[0]:.2f}, {sram_box[1]:.2f}) um")

    # -------------------------------------------------------------- clocks
    clocks = {}
    for name, row in sorted(rows.items()):
        if row["kind"] not in flops:
            if row["clock"]:
                fail(f"{name} is no flop but has clock {row['clock']}")
            continue
        port = row["clock"].split(" ")[0]
        if port not in clock_ports or not re.fullmatch(r"\S+( via \S+)*", row["clock"]):
            fail(f"{name} has clock '{row['clock']}', which is not a clock port of the design")
        clocks[row["clock"]] = clocks.get(row["clock"], 0) + 1
    for clock, count in sorted(clocks.items()):
        print(f"VIEWS spare_clock {count} {clock}")

    if faults:
        print(f"VIEWS FAIL spare list: {faults} faults")
        sys.exit(1)
    print(f"VIEWS PASS spare list {len(rows)} cells in {len(control_of)} clusters, {marked} control, "
          f"{len(srams)} SRAMs clear")


if __name__ == "__main__":
    main()
