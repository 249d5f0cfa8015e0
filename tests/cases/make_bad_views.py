#!/usr/bin/env python3
# ============================================================================
# make_bad_views.py : hand-off views with known faults
# ============================================================================

import csv
import re
import shutil
import sys
from pathlib import Path

import klayout.db as db

good = Path(sys.argv[1])
good_reports = Path(sys.argv[2])
case = Path(sys.argv[3])
shutil.rmtree(case, ignore_errors=True)
bad = case / "views"
bad.mkdir(parents=True)

# LEF: taller outline, tx_in_q[5] on the north edge, a VDD shape and an
# obstruction on TopMetal2
lef = (good / "iqcal.lef").read_text()
lef, count = re.subn(r"SIZE (\S+) BY \S+ ;", r"SIZE \1 BY 620 ;", lef)
assert count == 1
lef, count = re.subn(r"(PIN tx_in_q\[5\]\n(?:.*\n)*?\s*LAYER \S+ ;\n\s*)RECT [^;]*;",
                     r"\1RECT 100 619.28 100.2 620 ;", lef)
assert count == 1
lef, count = re.subn(r"(PIN VDD\n(?:.*\n)*?\s*LAYER )TopMetal1", r"\1TopMetal2", lef)
assert count == 1
lef, count = re.subn(r"(\n  OBS\n(?:.*\n)*?)(  END\n)", r"\1    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n\2", lef)
assert count == 1
(bad / "iqcal.lef").write_text(lef)

# The fast model written with the slow corner's clock-to-output
slow = (good / "iqcal_slow.lib").read_text()
(bad / "iqcal_fast.lib").write_text(slow.replace("library (iqcal_slow)", "library (iqcal_fast)", 1))

# Spare list without its first flop, with a wrong cell, a cell on the
# first SRAM and a flop on a clock that the design lacks
lines = (good / "iqcal_spares.csv").read_text().splitlines()
rows = list(csv.reader(lines[2:]))
columns = lines[1].split(",")
kind, cell, x, y, clock = (columns.index(c) for c in ("kind", "cell", "x_um", "y_um", "clock"))
flops = [row for row in rows if row[kind] == "dff"]
rows.remove(flops[0])
flops[1][clock] = "clk_fast"
next(row for row in rows if row[kind] == "nand2")[cell] = "sg13g2_nand2_2"
layout = db.Layout()
layout.read(str(good / "iqcal.gds"))
sram = min((inst.dbbox() for inst in layout.cell("iqcal").each_inst() if inst.cell.name.startswith("RM_IHPSG13")),
           key=lambda box: box.left)
inverter = next(row for row in rows if row[kind] == "inv")
inverter[x], inverter[y] = f"{sram.left + 10:.2f}", f"{sram.bottom + 10:.2f}"
with open(bad / "iqcal_spares.csv", "w", newline="") as handle:
    handle.write("\n".join(lines[:2]) + "\n")
    csv.writer(handle, lineterminator="\n").writerows(rows)

for name in ("iqcal_slow.lib", "iqcal_typ.lib", "iqcal.gds", "iqcal.v", "iqcal_func.sdc"):
    (bad / name).symlink_to((good / name).resolve())

# A report without the control clock's arrival at the fast corner
reports = case / "reports"
reports.mkdir()
for report in good_reports.glob("views_*.rpt"):
    lines = report.read_text().splitlines(keepends=True)
    if report.name == "views_fast.rpt":
        lines = [line for line in lines if not line.startswith("mean_arrival clk_ctrl")]
    (reports / report.name).write_text("".join(lines))
