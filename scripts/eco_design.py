#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources to standard output.

Usage: eco_design.py SOURCE_DIR

SOURCE_DIR holds the patched copy (rtl, model, tb and design.json). Every RTL, bench and
model file of its design.json is named inside SOURCE_DIR; the specification stays the
checkout's own.
"""
import json
import os
import sys


def main():
    source = sys.argv[1].rstrip("/")
    with open(os.path.join(source, "design.json")) as f:
        design = json.load(f)

    def inside(path):
        moved = os.path.join(source, path)
        if not os.path.isfile(moved):
            sys.exit(f"eco_design: {moved} is missing")
        return moved

    design["files"] = [inside(path) for path in design["files"]]
    design["bench"]["files"] = [inside(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [inside(path) for path in design["bench"].get("data", [])]
    design["model"] = inside(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
