#!/usr/bin/env python3
"""Compares the signal pins of two layouts: the same ports, each on the same edge, in the same order along it, with
the same layer and shape, on its track, apart from its neighbours, and inside its station band or scan window."""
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
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not place or not shape:
            raise Fault(f"{path}: pin {name} is not placed or has no shape")
        x, y = map(int, place.groups())
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        position = y if edge in ("west", "east") else x
        pins[name] = (edge, position, shape.group(1), tuple(map(int, shape.groups()[1:])))
    if not pins:
        raise Fault(f"{path}: no signal pin")
    return pins, (x0, y0, x1, y1), unit_of(text, path)


def unit_of(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Fault(f"{path}: no UNITS line")
    return int(units.group(1))


def placement_faults(pins, die, unit, ring, pitch, offset, spacing):
    """Track, spacing, station band and scan window of each pin of one layout."""
    faults = []
    x0, y0, x1, y1 = (value / unit for value in die)
    core_height = y1 - y0 - 2 * ring
    core_width = x1 - x0 - 2 * ring
    for name, (edge, position, layer, _) in sorted(pins.items()):
        microns = position / unit
        if (position - offset * unit) % round(pitch * unit):
            faults.append(f"port {name} at {microns:.3f} um is off the {layer} track grid")
        station = re.match(r"^st(\d)_", name)
        if station and edge == "west":
            top = y0 + ring + core_height * (4 - int(station.group(1))) / 4
            if not top - core_height / 4 <= microns <= top:
                faults.append(f"port {name} at {microns:.3f} um is outside the band of station {station.group(1)} "
                              f"({top - core_height / 4:.3f} to {top:.3f} um)")
        chain = re.match(r"^scan_(in|out)\[([0-6])\]$", name)
        if chain:
            centre = x0 + ring + (int(chain.group(2)) + 0.5) * core_width / 7
            if abs(microns - centre) > 3.0:
                faults.append(f"port {name} at {microns:.3f} um is more than 3 um from the centre of its seventh "
                              f"({centre:.3f} um)")
    for edge, names in edge_order(pins).items():
        for before, after in zip(names, names[1:]):
            gap = (pins[after][1] - pins[before][1]) / unit
            if gap < spacing - 1e-9:
                faults.append(f"{edge} edge: ports {before} and {after} stand {gap:.3f} um apart, under {spacing} um")
    return faults


def edge_order(pins):
    order = {}
    for name, (edge, position, _, _) in pins.items():
        order.setdefault(edge, []).append((position, name))
    return {edge: [name for _, name in sorted(names)] for edge, names in order.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF whose pins are the reference")
    parser.add_argument("layout", help="DEF to compare")
    parser.add_argument("--ring", type=float, default=2.16, help="margin between die and core on each side, um")
    parser.add_argument("--pitch", type=float, default=0.048, help="M4 and M5 track pitch, um")
    parser.add_argument("--offset", type=float, default=0.012, help="M4 and M5 track offset, um")
    parser.add_argument("--spacing", type=float, default=0.096, help="least distance between neighbouring pins, um")
    args = parser.parse_args()
    try:
        reference, _, _ = read_pins(args.reference)
        layout, die, unit = read_pins(args.layout)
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
        if reference[name][2:] != layout[name][2:]:
            faults.append(f"port {name} has another layer or shape ({layout[name][2]} against {reference[name][2]})")
    faults += placement_faults(layout, die, unit, args.ring, args.pitch, args.offset, args.spacing)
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
        print(f"pin check passed: {len(layout)} signal pins, each on the edge, in the order and with the shape of the "
              "reference, on track, apart, and in its band or scan window")
    return 1 if faults else 0


sys.exit(main())
