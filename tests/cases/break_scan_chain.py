#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py : scan netlist with one chain broken
# ============================================================================
# enable: one flop loses its scan enable, so tracing passes and the shift fails
# cut:    one flop loses its scan input, so tracing fails

import re
import sys
from pathlib import Path

source, target, mode = sys.argv[1], sys.argv[2], sys.argv[3]
index = int(sys.argv[4]) if len(sys.argv) > 4 else 1000
pin = {"enable": "SCE", "cut": "SCD"}[mode]
text = Path(source).read_text()

flops = list(re.finditer(r"^\s*sg13g2_sdfrbpq?_\d\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M))
if len(flops) <= index:
    sys.exit(f"only {len(flops)} scan flops in {source}")
flop = flops[index]
body, changed = re.subn(rf"\.{pin}\s*\([^)]*\)", f".{pin}(1'b0)", flop.group(0))
if changed != 1:
    sys.exit(f"{flop.group(1)} has no {pin} pin")

Path(target).write_text(text[:flop.start()] + body + text[flop.end():])
print(f"{mode}: {pin} of {flop.group(1)} tied low")
