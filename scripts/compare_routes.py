#!/usr/bin/env python3
# ============================================================================
# compare_routes.py : nets whose wiring differs between two DEFs
# ============================================================================
import argparse
import re
import sys


def nets(path):
    """Routing of every regular net, keyed by name, with its pins apart."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"ROUTES FAIL no NETS section in {path}")
    found = {}
    for entry in text[start:end].split(";")[1:]:
        entry = " ".join(entry.split())
        match = re.match(r"- (\S+)(.*)", entry)
        if not match:
            continue
        name, body = match.groups()
        routed = body.find("+ ROUTED")
        pins = body if routed < 0 else body[:routed]
        wires = "" if routed < 0 else body[routed:]
        found[name] = (pins, wires)
    return found


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--list", action="store_true", help="print every changed net")
args = parser.parse_args()

before = nets(args.start)
after = nets(args.final)
new = sorted(set(after) - set(before))
gone = sorted(set(before) - set(after))
repinned = sorted(n for n in set(before) & set(after) if before[n][0] != after[n][0])
moved = sorted(n for n in set(before) & set(after) if before[n][0] == after[n][0] and before[n][1] != after[n][1])
clocks = [n for n in moved + repinned if n.startswith("clk") or "clknet" in n]

# Layers and vias of the wiring that changed, before and after
def layers(wires):
    found = set(re.findall(r"(?:ROUTED|NEW) (\w+)", wires))
    found |= set(re.findall(r"\) (\w*[Vv]ia\w*)", wires))
    return found


changed = set()
for name in new + repinned + moved:
    for side in (before, after):
        if name in side:
            changed |= layers(side[name][1])

print(f"ROUTES nets {len(before)} before, {len(after)} after")
print(f"ROUTES new {len(new)}, removed {len(gone)}, pins changed {len(repinned)}, wiring moved only {len(moved)}")
print(f"ROUTES rerouted {len(new) + len(repinned) + len(moved)}, clock nets among them {len(clocks)}")
print(f"ROUTES layers and vias of the changed wiring: {' '.join(sorted(changed))}")
if args.list:
    for label, names in (("new", new), ("removed", gone), ("pins", repinned), ("moved", moved)):
        for name in names:
            print(f"  {label:8s} {name}")
