# ============================================================================
# merge_gds.py : routed DEF to GDS, with the cells' and SRAMs' own layouts
# ============================================================================

import os
import re
import sys

import pya

env = os.environ
def_file = env["GDS_DEF"]
out_file = env["GDS_OUT"]

# The DEF is read with every LEF of the layout, so cells come in as empty
# shells named like their masters; the GDS files then fill those shells.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [env["TECH_LEF"], env["SC_LEF"]] + env["SRAM_LEFS"].split()
lefdef.map_file = env["LAYER_MAP"]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
for gds in [env["SC_GDS"]] + env["SRAM_GDS"].split():
    layout.read(gds)

# The library GDS files bring every cell of the kit; only the design's
# own tree is kept.
def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.stdout.flush()
    os._exit(1)


top = layout.cell(env["DESIGN_NAME"])
if top is None:
    fail(f"no cell {env['DESIGN_NAME']} in {def_file}")
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every placed cell must have drawn shapes. The SRAMs' bit-cell kit holds
# empty placeholder cells of its own, which are allowed.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not placeholder.match(cell.name) and cell.cell_index() != top.cell_index()]
if empty:
    fail(f"cells without layout: {', '.join(sorted(empty)[:20])}")

layout.write(out_file)
print(f"merge_gds: wrote {out_file}, top cell {top.name}, {layout.cells()} cells")
