#!/usr/bin/env python3
# ============================================================================
# remove_spares.py : a layout without the spares under the 256x32 SRAMs
# ============================================================================

import re
import sys
from collections import defaultdict

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.read().split("\n")

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
SPARE = re.compile(r"^spare_(\d+)_")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line))
    end = lines.index(f"END {name}", start)
    return start, end


# SRAMs and spare clusters, by their placement origins
start, end = section("COMPONENTS")
small, large = [], []
clusters = defaultdict(list)
for line in lines[start + 1:end]:
    match = COMPONENT.match(line)
    if not match:
        continue
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if "_256x32_" in master:
        small.append((x, y))
    elif "_512x32_" in master:
        large.append((x, y))
    spare = SPARE.match(name)
    if spare:
        clusters[spare.group(1)].append((name, x, y))
if not small or not large:
    sys.exit(f"{source}: no 256x32 or 512x32 SRAM placed")
if not clusters:
    sys.exit(f"{source}: no spare cell placed")

# Clusters whose cells lie, on average, below the 256x32 SRAMs
west = min(x for x, _ in small + large)
east = min(x for x, _ in large)
bottom = min(y for _, y in small)
removed = set()
for number, cells in sorted(clusters.items()):
    x = sum(cell[1] for cell in cells) / len(cells)
    y = sum(cell[2] for cell in cells) / len(cells)
    if west <= x < east and y < bottom:
        removed.update(cell[0] for cell in cells)
if not removed:
    sys.exit(f"{source}: no spare cluster under the 256x32 SRAMs")

# Components
kept = []
dropped = 0
for line in lines[start + 1:end]:
    match = COMPONENT.match(line)
    if match and match.group(1) in removed:
        dropped += 1
        continue
    kept.append(line)
count = int(lines[start].split()[1]) - dropped
components = [f"COMPONENTS {count} ;"] + kept + ["END COMPONENTS"]
lines[start:end + 1] = components

# Nets: the removed pins leave their nets, and a net left with no pin goes
start, end = section("NETS")
nets = []
statement = []
dropped_nets = 0
for line in lines[start + 1:end]:
    statement.append(line)
    if not line.rstrip().endswith(";"):
        continue
    text = "\n".join(statement)
    statement = []
    split = re.search(r"\s\+\s", text)
    head, tail = (text[:split.start()], text[split.start():]) if split else (text.rstrip(" ;"), " ;")
    pins = CONNECTION.findall(head)
    left = [pin for pin in pins if pin[0] not in removed]
    if len(left) == len(pins):
        nets.append(text)
    elif not left:
        dropped_nets += 1
    else:
        name = head.split()[1]
        nets.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in left) + tail)
if statement:
    sys.exit(f"{source}: NETS ends inside a statement")
count = int(lines[start].split()[1]) - dropped_nets
lines[start:end + 1] = [f"NETS {count} ;"] + nets + ["END NETS"]

with open(target, "w") as handle:
    handle.write("\n".join(lines))
removed_clusters = sorted({SPARE.match(name).group(1) for name in removed})
print(f"removed {len(removed_clusters)} clusters under the 256x32 SRAMs ({', '.join(removed_clusters)}), "
      f"{dropped} cells and {dropped_nets} nets")
