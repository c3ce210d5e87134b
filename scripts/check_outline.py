#!/usr/bin/env python3
"""Checks a layout's outline against the one that the starting utilization gives the synthesized area."""
import argparse
import math
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("area_report", help="synthesis area report, whose 'area' line counts cells and macros")
    parser.add_argument("def_file", help="DEF of the floorplan or a later stage")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=1.5, help="core height over width")
    parser.add_argument("--width-step", type=float, default=0.432)
    parser.add_argument("--height-step", type=float, default=2.16)
    parser.add_argument("--ring", type=float, default=2.16, help="margin between die and core on each side")
    parser.add_argument("--max-die", type=float, required=True, help="die area goal in um2")
    args = parser.parse_args()

    faults = []
    try:
        area_text = open(args.area_report).read()
        def_text = open(args.def_file).read()
    except OSError as error:
        print(f"FAIL {error}")
        print("outline check failed")
        return 1
    area = re.search(r"^area\s+([0-9.]+)\s*$", area_text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
    if not area or not units or not die:
        print(f"FAIL no area line in {args.area_report}, or no UNITS or DIEAREA in {args.def_file}")
        print("outline check failed")
        return 1

    # Width down to its step and height up to its step, the rule of doc/plan.rst
    core_area = float(area.group(1)) / args.utilization
    width = math.sqrt(core_area / args.aspect)
    core_width = math.floor(width / args.width_step + 1e-9) * args.width_step
    core_height = math.ceil(args.aspect * width / args.height_step - 1e-9) * args.height_step
    die_width = core_width + 2 * args.ring
    die_height = core_height + 2 * args.ring

    unit = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / unit for value in die.groups())
    actual_width, actual_height = x1 - x0, y1 - y0
    print(f"OUTLINE synthesized {float(area.group(1)):.1f} um2 at {100 * args.utilization:.0f}% gives a core of "
          f"{core_width:.3f} x {core_height:.3f} um and a die of {die_width:.3f} x {die_height:.3f} um "
          f"({die_width * die_height:.1f} um2)")
    print(f"OUTLINE layout die {actual_width:.3f} x {actual_height:.3f} um ({actual_width * actual_height:.1f} um2), "
          f"goal at most {args.max_die:.0f} um2")
    if abs(actual_width - die_width) > 1e-3 or abs(actual_height - die_height) > 1e-3:
        faults.append(f"die {actual_width:.3f} x {actual_height:.3f} um is not the derived {die_width:.3f} x "
                      f"{die_height:.3f} um")
    if actual_width * actual_height > args.max_die:
        faults.append(f"die area {actual_width * actual_height:.1f} um2 over the goal of {args.max_die:.0f} um2")
    for fault in faults:
        print(f"FAIL {fault}")
    print("outline check " + ("failed" if faults else "passed"))
    return 1 if faults else 0


sys.exit(main())
