#!/usr/bin/env python3
# ============================================================================
# make_eco_faults.py : faulty copies of release 1.5's layout netlist
# ============================================================================
# Usage: make_eco_faults.py FINAL_V OUT_DIR
#   gate_enable.v  the solver clock gate's GATE back on its release 1.4 net,
#                  so CLEAR no longer opens the gate
#   while_busy.v   the busy term of the CLEAR decode held at 0, so CLEAR
#                  acts while the solver is busy
import re
import sys

source, folder = sys.argv[1], sys.argv[2]
text = open(source).read()


def instance(output_net):
    """Text span of the cell whose output pin drives output_net."""
    for match in re.finditer(r"\n\s*sg13g2_\w+\s+\\?\S+\s*\((.*?)\);", text, re.S):
        if re.search(r"\.(X|Y)\(\\?%s\s*\)" % re.escape(output_net), match.group(1)):
            return match
    sys.exit(f"make_eco_faults: no cell drives {output_net}")


def pin_net(span, pin):
    found = re.search(r"\.%s\((\\?[^ )]+)\s*\)" % pin, span.group(0))
    if not found:
        sys.exit(f"make_eco_faults: no pin {pin} in {span.group(0)[:80]}")
    return found.group(1)


def replace_pin(body, span, pin, net):
    cell = span.group(0)
    changed = re.sub(r"\.%s\((\\?[^ )]+)\s*\)" % pin, lambda _: f".{pin}({net} )", cell, count=1)
    if changed == cell:
        sys.exit(f"make_eco_faults: pin {pin} unchanged")
    return body[:span.start()] + changed + body[span.end():]


# GATE of the clock gate from the old enable net again
old_enable = pin_net(instance("eco_gate_old_n"), "A")
gate = re.search(r"\n\s*sg13g2_slgcp_1\s+\\u_solver_cg/u_cell\s*\((.*?)\);", text, re.S)
if not gate or "eco_gate_enable" not in gate.group(1):
    sys.exit("make_eco_faults: the solver clock gate is not on eco_gate_enable")
open(f"{folder}/gate_enable.v", "w").write(replace_pin(text, gate, "GATE", old_enable))
print(f"gate_enable.v: u_solver_cg/u_cell/GATE on {old_enable}")

# Busy term of the CLEAR decode tied low
decode = instance("eco_idle_write")
busy = pin_net(decode, "B")
open(f"{folder}/while_busy.v", "w").write(replace_pin(text, decode, "B", "1'b0"))
print(f"while_busy.v: the CLEAR decode's input {busy} held at 0")
