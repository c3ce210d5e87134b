#!/usr/bin/env python3
"""Spare islands of a placed DEF: every island has the same mix, and every standard cell lies within the reach
of an island's centre (the specification's 20 um for release 1.4).

Usage: check_spares.py LAYOUT.def LEF... [--reach UM] [--free]
With --free, every spare gate must still have its inputs on the island's tie nets and its output open.
"""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_(?!tie_)")
TIE = re.compile(r"^spare_\d+_tie_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"FAIL {message}")
    print("spare check failed")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no UNITS line")
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    components = []
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = PLACEMENT.search(statement)
        if not placed:
            fail(f"component {words[1]} is not placed")
        scale = int(units.group(1))
        components.append((words[1].replace("\\", ""), words[2], int(placed.group(1)) / scale,
                           int(placed.group(2)) / scale, placed.group(3)))
    nets_start = text.find("\nNETS")
    nets = {}
    if nets_start >= 0:
        nets_end = text.find("END NETS", nets_start)
        for statement in text[nets_start:nets_end].split(";")[1:]:
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            nets[words[1].replace("\\", "")] = [(instance.replace("\\", ""), pin) for instance, pin in pins]
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--free", action="store_true")
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    components, nets = read_def(args.def_file)

    islands = defaultdict(list)
    cells = []
    for name, master, x, y, orientation in components:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x + width / 2, y + height / 2)
        spare = SPARE.match(name)
        if spare:
            islands[spare.group(1)].append((name, master, centre))
        elif not TIE.match(name) and not PHYSICAL.match(master) and not master.startswith("fake"):
            cells.append((name, centre))
    if not islands:
        fail("no spare islands (instances named spare_NN_KIND_N)")
    if not cells:
        fail("no standard cells")

    # MIX
    mixes = {island: Counter(master for _, master, _ in members) for island, members in islands.items()}
    common = Counter(tuple(sorted(mix.items())) for mix in mixes.values()).most_common(1)[0][0]
    kit = dict(common)
    for island, mix in sorted(mixes.items()):
        if dict(mix) != kit:
            fail(f"island {island} has {dict(mix)}, not the mix of the others {kit}")
    print(f"SPARE islands {len(islands)} of {sum(kit.values())} cells: "
          + ", ".join(f"{count} {master}" for master, count in sorted(kit.items())))

    # REACH
    centres = {}
    for island, members in islands.items():
        centres[island] = (sum(c[0] for _, _, c in members) / len(members),
                           sum(c[1] for _, _, c in members) / len(members))
    worst = (0.0, None)
    kth = {2: 0.0, 4: 0.0, 6: 0.0}
    for name, (x, y) in cells:
        distances = sorted(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        if distances[0] > worst[0]:
            worst = (distances[0], name)
        for count in kth:
            if len(distances) >= count:
                kth[count] = max(kth[count], distances[count - 1])
    over = sum(1 for name, (x, y) in cells
               if min(math.hypot(x - cx, y - cy) for cx, cy in centres.values()) > args.reach)
    gates = sum(count for master, count in kit.items() if not master.startswith("SDF"))
    print(f"SPARE reach: farthest of {len(cells)} cells {worst[0]:.1f} um from an island ({worst[1]}), at most "
          f"{args.reach:g}; " + ", ".join(f"{count} islands ({count * gates} gates) within {kth[count]:.1f} um"
                                         for count in sorted(kth)) + " of every cell")
    if over:
        fail(f"{over} standard cells lie more than {args.reach:g} um from every island, the farthest {worst[1]}")

    # USE
    spare_pins = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if SPARE.match(instance):
                spare_pins[instance].append((pin, net))
    used = []
    for island, members in islands.items():
        for name, master, _ in members:
            if master.startswith("SDF"):
                continue
            connections = spare_pins.get(name, [])
            if any(pin == "Y" or not re.match(rf"^spare_{island}_low_\d+$", net) for pin, net in connections):
                used.append(name)
    print(f"SPARE gates in use: {len(used)}" + (f" ({', '.join(sorted(used)[:8])}{' ...' if len(used) > 8 else ''})"
                                                 if used else ""))
    if args.free and used:
        fail(f"{len(used)} spare gates have a pin off their island's tie nets")
    print("spare check passed")


if __name__ == "__main__":
    main()
