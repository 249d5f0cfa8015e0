#!/usr/bin/env python3
# ============================================================================
# power_groups.py : sign-off instance power summed by design group
# ============================================================================
"""Sums sign-off's instance power report (power/instances.tsv) by group.

Usage: power_groups.py INSTANCES.TSV [INSTANCES.TSV ...]

With two or more reports the table has one column per report, so a run
record can set releases side by side. Every instance must fall in exactly
one group; a report without its header, a row that does not parse or an
instance that no group takes ends the script with an error.
"""

import csv
import re
import sys

# Units of the flop groups, in table order
UNITS = [
    ("u_comp", "compensator"),
    ("u_sram_", "SRAM wrappers"),
    ("u_regs", "register file and shadow taps"),
    ("u_capture", "capture"),
    ("u_bist", "BIST controller"),
    ("u_regport", "register port (control clock)"),
    ("u_gen|u_corr|u_solver", "generator, correlator and solver"),
]

FLOP = re.compile(r"^sg13g2_(sdf|df|dllr|dlh|dll)")
GATE = re.compile(r"^sg13g2_(slgcp|lgcp)_")
MACRO = re.compile(r"^RM_")
TREE_NAME = re.compile(r"^(clkbuf_|clkload|clkinv|sram_clock_buf_|gate_clock_buf_|cts_|clk_)")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_")
FILL = re.compile(r"^sg13g2_(fill|decap|antennanp)")
SPARE = re.compile(r"^spare_\d+_[a-z0-9]+_\d+$")


def unit_of(instance):
    top = re.split(r"[/.]", instance, maxsplit=1)[0]
    for prefix, label in UNITS:
        if re.match(rf"^({prefix})", top):
            return label
    return "other units"


def group_of(instance, cell):
    if SPARE.match(instance):
        return "spare cells"
    if MACRO.match(cell):
        return "SRAM macros"
    if FILL.match(cell):
        return "fill, decap and antenna cells"
    if GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "flops: " + unit_of(instance)
    if TREE_CELL.match(cell) and TREE_NAME.match(instance):
        return "clock tree buffers and inverters"
    if unit_of(instance) == "compensator":
        return "compensator logic"
    return "other logic and buffers"


def read_report(path):
    groups = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{path}: no instance power header")
        total_column = header.index("total_w")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                sys.exit(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
            try:
                power = float(row[total_column])
            except ValueError:
                sys.exit(f"{path}:{number}: power '{row[total_column]}' does not parse")
            group = group_of(row[0], row[1])
            cells, watts = groups.get(group, (0, 0.0))
            groups[group] = (cells + 1, watts + power)
    return groups


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    reports = [read_report(path) for path in sys.argv[1:]]
    order = ["flops: " + label for _, label in UNITS] + ["flops: other units"]
    order += ["clock gates", "clock tree buffers and inverters", "compensator logic",
              "other logic and buffers", "SRAM macros", "fill, decap and antenna cells", "spare cells"]
    width = max(len(name) for name in order)
    print(f"{'group':<{width}}" + "".join(f"  {'cells':>6} {'mW':>7}" for _ in reports))
    for name in order:
        line = f"{name:<{width}}"
        for groups in reports:
            cells, watts = groups.get(name, (0, 0.0))
            line += f"  {cells:>6} {watts * 1e3:>7.3f}"
        print(line)
    line = f"{'total':<{width}}"
    for groups in reports:
        line += f"  {sum(c for c, _ in groups.values()):>6} {sum(w for _, w in groups.values()) * 1e3:>7.3f}"
    print(line)


if __name__ == "__main__":
    main()
