#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's sources."""
import json
import sys

path, folder = sys.argv[1], sys.argv[2].rstrip("/")
copied = ("rtl/", "tb/", "model/")


def moved(name):
    return f"{folder}/{name}" if name.startswith(copied) else name


with open(path) as handle:
    design = json.load(handle)
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
if isinstance(design.get("model"), str):
    design["model"] = moved(design["model"])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco: {path} names the sources in {folder}")
