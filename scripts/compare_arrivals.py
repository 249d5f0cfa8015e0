#!/usr/bin/env python3
# ============================================================================
# compare_arrivals.py : mean clock arrivals of two layouts by corner
# ============================================================================
# Usage: compare_arrivals.py START_REPORTS FINAL_REPORTS CLOCK... , each
# folder holding views_<corner>.rpt. Exits 1 when a corner or clock is
# missing from either side.
import re
import sys

CORNERS = ("slow", "typ", "fast")


def arrivals(folder):
    found = {}
    for corner in CORNERS:
        path = f"{folder}/views_{corner}.rpt"
        try:
            lines = open(path).read().splitlines()
        except OSError:
            print(f"ARRIVALS FAIL cannot read {path}")
            continue
        for line in lines:
            match = re.match(r"mean_arrival\s+(\S+)\s+(\S+)\s+(-?\d+\.\d+)$", line.strip())
            if match and match.group(2) == corner:
                found[(match.group(1), corner)] = float(match.group(3))
    return found


start_folder, final_folder, clocks = sys.argv[1], sys.argv[2], sys.argv[3:]
start = arrivals(start_folder)
final = arrivals(final_folder)
failed = False
print(f"{'clock':12s} {'corner':6s} {'start_ns':>9s} {'final_ns':>9s} {'diff_ps':>8s}")
for clock in clocks:
    for corner in CORNERS:
        key = (clock, corner)
        if key not in start or key not in final:
            side = "start" if key not in start else "final"
            print(f"ARRIVALS FAIL no mean arrival of {clock} at {corner} in the {side} reports")
            failed = True
            continue
        diff = (final[key] - start[key]) * 1000
        print(f"{clock:12s} {corner:6s} {start[key]:9.3f} {final[key]:9.3f} {diff:8.0f}")
        if abs(diff) > 0.5:
            print(f"ARRIVALS differ {clock} {corner} {start[key]:.3f} -> {final[key]:.3f} ns")
sys.exit(1 if failed else 0)
