#!/usr/bin/env python3
"""Compares the signal pins of two layouts: the same ports, each on the same edge, in the same order along it."""
import argparse
import re
import sys


class Fault(Exception):
    pass


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        raise Fault(f"{path}: no DIEAREA or PINS section")
    x0, y0, x1, y1 = map(int, die.groups())
    entries = re.split(r"\n\s*- ", "\n" + section.group(2))[1:]
    if len(entries) != int(section.group(1)):
        raise Fault(f"{path}: PINS says {section.group(1)} pins, {len(entries)} read")
    pins = {}
    for entry in entries:
        name = entry.split()[0].replace("\\", "")
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            raise Fault(f"{path}: pin {name} is not placed")
        x, y = map(int, place.groups())
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        position = y if edge in ("west", "east") else x
        pins[name] = (edge, position)
    if not pins:
        raise Fault(f"{path}: no signal pin")
    return pins


def edge_order(pins):
    order = {}
    for name, (edge, position) in pins.items():
        order.setdefault(edge, []).append((position, name))
    return {edge: [name for _, name in sorted(names)] for edge, names in order.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF whose pins are the reference")
    parser.add_argument("layout", help="DEF to compare")
    args = parser.parse_args()
    try:
        reference = read_pins(args.reference)
        layout = read_pins(args.layout)
    except Fault as error:
        print(f"FAIL {error}")
        print("pin check failed")
        return 1

    faults = []
    for name in sorted(set(reference) - set(layout)):
        faults.append(f"port {name} missing")
    for name in sorted(set(layout) - set(reference)):
        faults.append(f"port {name} added")
    for name in sorted(set(reference) & set(layout)):
        if reference[name][0] != layout[name][0]:
            faults.append(f"port {name} moved from the {reference[name][0]} edge to the {layout[name][0]} edge")
    reference_order = edge_order(reference)
    layout_order = edge_order(layout)
    for edge in sorted(reference_order):
        before = [name for name in reference_order[edge] if layout.get(name, ("",))[0] == edge]
        after = [name for name in layout_order.get(edge, []) if reference.get(name, ("",))[0] == edge]
        if before != after:
            first = next(index for index, (one, other) in enumerate(zip(before, after)) if one != other)
            faults.append(f"{edge} edge: order differs from position {first} ({before[first]} against {after[first]})")
        print(f"PINS {edge}: {len(layout_order.get(edge, []))} pins, {len(reference_order[edge])} in the reference")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if faults:
        print(f"pin check failed: {len(faults)} differences")
    else:
        print(f"pin check passed: {len(layout)} signal pins, each on the edge and in the order of the reference")
    return 1 if faults else 0


sys.exit(main())
