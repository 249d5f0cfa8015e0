#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design file of the patched copy, from the root
# ============================================================================
# Sign-off runs from the project root, so every source of the copy is named
# by its path below the root. The bench data stays the root's, since the
# bench opens its case files by root-relative names and the patch leaves
# them alone.
import json
import sys

design_file, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))


def moved(path):
    return f"{copy_dir}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
json.dump(design, sys.stdout, indent=2)
print()
