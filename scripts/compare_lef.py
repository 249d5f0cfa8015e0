#!/usr/bin/env python3
# ============================================================================
# compare_lef.py : abstract of one release against another
# ============================================================================
# Antenna areas of a pin follow the wires behind it, which an ECO may
# reroute, so they are reported and left out of the comparison. Every other
# line, outline, pins, shapes, supplies and obstructions, must be equal.
import re
import sys


def body(path):
    kept, antenna = [], []
    pin = None
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"PIN (\S+)", text)
        if match:
            pin = match.group(1)
        (antenna if text.startswith("ANTENNA") else kept).append((pin, text))
    return kept, antenna


old_lines, old_antenna = body(sys.argv[1])
new_lines, new_antenna = body(sys.argv[2])

changed_pins = sorted({pin for pin, _ in set(old_antenna) ^ set(new_antenna)})
for pin in changed_pins:
    print(f"LEF antenna areas differ on pin {pin}")

differences = 0
for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
    if old != new:
        differences += 1
        if differences <= 5:
            print(f"LEF FAIL line {number} in pin {old[0] or '-'}: '{old[1]}' became '{new[1]}'")
if len(old_lines) != len(new_lines):
    differences += 1
    print(f"LEF FAIL {len(old_lines)} lines became {len(new_lines)}")

if differences:
    print(f"LEF FAIL {differences} lines differ besides antenna areas")
    sys.exit(1)
print(f"LEF PASS {len(new_lines)} lines equal besides the antenna areas of {len(changed_pins)} pins")
