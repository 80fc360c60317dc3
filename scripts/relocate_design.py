#!/usr/bin/env python3
# =============================================================================
# relocate_design.py : point a copied design.json at its copy
# =============================================================================
"""relocate_design.py DESIGN_JSON FOLDER

Prefixes every source, bench and data path of a design.json copy with the
folder it was copied to, so that the sign-off command reads the copy."""

import json
import sys

path, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(names):
    return [f"{folder}/{name}" for name in names]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])
design["model"] = f"{folder}/{design['model']}"
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
