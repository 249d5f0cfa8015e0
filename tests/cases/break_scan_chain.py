#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py : scan netlist with one chain broken
# ============================================================================
# enable: one flop loses its scan enable, so tracing passes and the shift fails
# cut:    one flop loses its scan input, so tracing fails
# skip:   one flop is cut out and its chain closed behind it, so it is on none
# rename: the first spare flop loses its spare name

import re
import sys
from pathlib import Path

source, target, mode = sys.argv[1], sys.argv[2], sys.argv[3]
index = int(sys.argv[4]) if len(sys.argv) > 4 else 1000
text = Path(source).read_text()

NET = r"(\\\S+|[^\s()]+)"
flops = list(re.finditer(r"^\s*sg13g2_sdfrbpq?_\d\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M))
if len(flops) <= index and mode != "rename":
    sys.exit(f"only {len(flops)} scan flops in {source}")


def pin_net(flop, pin):
    match = re.search(rf"\.{pin}\s*\(\s*{NET}\s*\)", flop.group(2))
    return match.group(1) if match else None


def set_pin(body, pin, net):
    body, changed = re.subn(rf"\.{pin}\s*\(\s*{NET}\s*\)", lambda _: f".{pin}({net} )", body)
    if changed != 1:
        sys.exit(f"no single {pin} pin in {body[:80]}")
    return body


def unescaped(name):
    return name[1:] if name.startswith("\\") else name


edits = {}
if mode in ("enable", "cut"):
    flop = flops[index]
    pin = {"enable": "SCE", "cut": "SCD"}[mode]
    edits[flop] = set_pin(flop.group(0), pin, "1'b0")
    message = f"{mode}: {pin} of {unescaped(flop.group(1))} tied low"
elif mode == "skip":
    # From the given index on, the first flop whose output feeds exactly one
    # scan input, so that one wire closes the chain behind it
    fed = {}
    for other in flops:
        fed.setdefault(pin_net(other, "SCD"), []).append(other)
    for flop in flops[index:]:
        output, scan_in = pin_net(flop, "Q"), pin_net(flop, "SCD")
        successors = fed.get(output, []) if output else []
        if scan_in and len(successors) == 1:
            break
    else:
        sys.exit(f"no flop from index {index} on feeds a single scan input")
    edits[flop] = set_pin(flop.group(0), "SCD", "1'b0")
    edits[successors[0]] = set_pin(successors[0].group(0), "SCD", scan_in)
    message = f"skip: flop {unescaped(flop.group(1))}"
elif mode == "rename":
    spares = [flop for flop in flops if re.fullmatch(r"spare_\d+_[a-z0-9]+_\d+", flop.group(1))]
    if not spares:
        sys.exit(f"no spare flop in {source}")
    flop = spares[0]
    name = re.sub(r"^spare_", "extra_", flop.group(1))
    start, end = flop.span(1)
    edits[flop] = flop.group(0)[:start - flop.start()] + name + flop.group(0)[end - flop.start():]
    message = f"rename: flop {name}"
else:
    sys.exit(f"unknown mode {mode}")

pieces, last = [], 0
for flop in sorted(edits, key=lambda flop: flop.start()):
    pieces += [text[last:flop.start()], edits[flop]]
    last = flop.end()
Path(target).write_text("".join(pieces) + text[last:])
print(message)
