#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources, with every path taken from the copy."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json of the patched copy")
parser.add_argument("--files", action="store_true", help="print the RTL files of the copy instead")
args = parser.parse_args()

root = os.path.dirname(args.design)
try:
    design = json.load(open(args.design))
except (OSError, ValueError) as error:
    sys.exit(f"cannot read {args.design}: {error}")


def moved(path):
    return os.path.join(root, path)


if args.files:
    print(" ".join(moved(path) for path in design["files"]))
    sys.exit(0)

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc") or []]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench.get("inc") or []]
bench["data"] = [moved(path) for path in bench.get("data") or []]
if design.get("spec"):
    design["spec"] = moved(design["spec"])
json.dump(design, sys.stdout, indent=2)
print()
