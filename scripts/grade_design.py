#!/usr/bin/env python3
"""Writes a design description with new clock periods and targets, the rest as in the given one."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json to start from")
parser.add_argument("--clock", action="append", required=True, metavar="PORT=NS",
                    help="clock port and its period and target in ns")
args = parser.parse_args()

try:
    design = json.load(open(args.design))
except (OSError, ValueError) as error:
    sys.exit(f"cannot read {args.design}: {error}")

clocks = {clock["port"]: clock for clock in design.get("clocks") or []}
for setting in args.clock:
    port, _, period = setting.partition("=")
    if port not in clocks:
        sys.exit(f"{args.design} has no clock {port}")
    try:
        period = float(period)
    except ValueError:
        sys.exit(f"not a period in ns: {setting}")
    clocks[port]["period_ns"] = period
    clocks[port]["target_ns"] = period

json.dump(design, sys.stdout, indent=2)
print()
