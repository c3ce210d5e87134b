#!/usr/bin/env python3
"""Checks that a sign-off run extracted its parasitics from exactly the given layout."""
import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of the sign-off run")
parser.add_argument("layout", help="the final DEF that the views are written from")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    fail(f"cannot read {args.report}: {error}")

inputs = report.get("inputs")
if not isinstance(inputs, dict) or not inputs:
    fail(f"{args.report} lists no inputs")
key = os.path.relpath(args.layout)
if key not in inputs:
    fail(f"{args.report} was not run on {key}; its layouts are {', '.join(k for k in inputs if k.endswith('.def'))}")

digest = hashlib.sha256()
try:
    with open(args.layout, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
except OSError as error:
    fail(f"cannot read {args.layout}: {error}")
if digest.hexdigest() != inputs[key]:
    fail(f"{key} has changed since the sign-off run {args.report} read it")

folder = os.path.join(os.path.dirname(args.report), "parasitics")
for corner in args.corners:
    spef = os.path.join(folder, f"{corner}.spef")
    try:
        with open(spef) as text:
            first = text.readline()
    except OSError as error:
        fail(f"no parasitics for corner {corner}: {error}")
    if not first.startswith("*SPEF"):
        fail(f"{spef} is not a SPEF file")

print(f"parasitics source: {folder} extracted from {key} (sha256 {digest.hexdigest()[:12]}), verdict {report.get('verdict')}")
