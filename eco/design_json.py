#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# design_json.py : release 1.1 design description on the patched tree
# -----------------------------------------------------------------------------
import json
import sys

design = json.load(open(sys.argv[1]))
tree = sys.argv[2].rstrip("/")


def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "model"):
        return f"{tree}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
json.dump(design, sys.stdout, indent=2)
print()
