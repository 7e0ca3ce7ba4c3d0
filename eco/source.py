#!/usr/bin/env python3
"""Point the patched copy's design.json at the copied sources."""
import json
import os
import sys

root = sys.argv[1]
path = os.path.join(root, "design.json")
design = json.load(open(path))

def moved(name):
    copy = os.path.join(root, name)
    if not os.path.exists(copy):
        sys.exit(f"source.py: {copy} is missing")
    return copy

design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
print(f"source.py: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {root}")
