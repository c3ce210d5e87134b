#!/usr/bin/env python3
"""Routed top of the block's abstract: every signal pin of the block is joined to its top pin by the routed wiring
of the DEF, the router left no violation, and nothing lies above M7.

Usage: top_check.py TECH.lef BLOCK.lef ROUTED.def ROUTE.log DRC.rpt [--top-layer M7]
"""
import argparse
import re
import sys
from pathlib import Path

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Refused(Exception):
    pass


# TECHNOLOGY

def read_tech(path):
    text = Path(path).read_text()
    layers = []
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        layers.append((name, kind.group(1) if kind else ""))
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width:
            widths[name] = float(width.group(1))
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\s*$", text, re.S | re.M):
        vias[match.group(1)] = lef_shapes(match.group(2))
    return layers, widths, vias


def lef_shapes(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *map(float, words[1:5])))
        elif words[:1] == ["POLYGON"]:
            raise Refused(f"polygon on {layer} is not read")
    return shapes


def read_block(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        raise Refused(f"no macro in {path}")
    name, body = macro.groups()
    size = re.search(r"^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Refused(f"macro {name} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1[ \t]*$", body, re.S | re.M):
        pin, pin_body = match.groups()
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        ports = re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin_body, re.S | re.M)
        pins[pin] = [shape for port in ports for shape in lef_shapes(port)]
    obstructions = [shape for block in re.findall(r"^  OBS\s*\n(.*?)^  END\s*$", body, re.S | re.M)
                    for shape in lef_shapes(block)]
    return name, (float(size.group(1)), float(size.group(2))), pins, obstructions


# GEOMETRY

def orient(rect, orientation, width, height):
    """A rectangle of a master of the given size, turned as the instance is; the result starts at the origin."""
    x1, y1, x2, y2 = rect
    points = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }[orientation]
    (a, b), (c, d) = (turned(*point) for point in points)
    return min(a, c), min(b, d), max(a, c), max(b, d)


def inside(first, second):
    return (first[0] == second[0] and second[1] <= first[1] and first[3] <= second[3]
            and second[2] <= first[2] and first[4] <= second[4])


def overlap(first, second):
    """The common area of two shapes on one layer, or None where they do not overlap."""
    if first[0] != second[0]:
        return None
    x1, y1 = max(first[1], second[1]), max(first[2], second[2])
    x2, y2 = min(first[3], second[3]), min(first[4], second[4])
    return (first[0], x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def touch(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


# DEF

def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;\s*$(.*?)^END {section}\s*$", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    return [part.split() for part in re.split(r";\s*(?=-\s|\Z)", body.strip()) if part.strip()]


def read_def(path, tech_vias):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise Refused(f"no UNITS in {path}")
    dbu = int(units.group(1))

    vias = {name: [(layer, *(round(value * dbu) for value in rect)) for layer, *rect in shapes]
            for name, shapes in tech_vias.items()}
    for words in statements(text, "VIAS") or []:
        if "VIARULE" in words:
            raise Refused(f"generated via {words[1]} is not read")
        shapes = []
        for index, word in enumerate(words):
            if word == "RECT":
                layer = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 12] if value.lstrip("-").isdigit()][:4]
                shapes.append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                               max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            elif word == "POLYGON":
                raise Refused(f"via {words[1]} has a polygon, which is not read")
        vias[words[1]] = shapes

    components = {}
    for words in statements(text, "COMPONENTS") or []:
        status = next((word for word in words if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
        if status is None:
            components[words[1]] = (words[2], None)
            continue
        at = words.index(status)
        components[words[1]] = (words[2], (int(words[at + 2]), int(words[at + 3]), words[at + 5]))

    pins = {}
    for words in statements(text, "PINS") or []:
        name = words[1]
        pending = []
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                x1, y1, x2, y2 = (int(words[index + offset]) for offset in (1, 2, 5, 6))
                pending.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, *rect in pending:
                    x1, y1, x2, y2 = rect
                    if orientation != "N":
                        raise Refused(f"top pin {name} is turned {orientation}, which is not read")
                    shapes.append((layer, x + x1, y + y1, x + x2, y + y2))
                pending = []
                index += 6
            elif word in ("POLYGON", "VIA"):
                raise Refused(f"top pin {name} has a {word}, which is not read")
            else:
                index += 1
        pins[name] = shapes

    nets = {}
    for words in statements(text, "NETS") or []:
        nets[words[1]] = read_net(words, vias)
    special = statements(text, "SPECIALNETS") or []
    if any(word in ("ROUTED", "FIXED", "COVER", "SHAPE") for words in special for word in words):
        raise Refused("the DEF has special wiring, which this check does not read")
    return dbu, components, pins, nets


def read_net(words, vias):
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    segments = []
    via_shapes = []
    patches = []
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
        elif words[index] == "NEW":
            index += 1
        elif words[index] == "+" and words[index + 1] in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP"):
            index += 3
            continue
        else:
            raise Refused(f"net {name}: unread word {words[index]!r}")
        if index >= len(words):
            break
        layer = words[index]
        index += 1
        point = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if point is not None:
                    segments.append((layer, point, (x, y, extension)))
                point = (x, y, extension)
                index = end + 1
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                if point is None or words[index + 1] != "(":
                    raise Refused(f"net {name}: RECT without a point")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                patches.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index += 7
            elif word == "VIRTUAL":
                end = words.index(")", index)
                values = words[index + 2:end]
                point = (int(values[0]) if values[0] != "*" else point[0],
                         int(values[1]) if values[1] != "*" else point[1], None)
                index = end + 1
            elif word in vias:
                if point is None:
                    raise Refused(f"net {name}: via {word} without a point")
                turn = "N"
                if index + 1 < len(words) and words[index + 1] in ORIENTS:
                    turn = words[index + 1]
                    index += 1
                if turn != "N":
                    raise Refused(f"net {name}: via {word} turned {turn}, which is not read")
                via_shapes.append([(via_layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
                                   for via_layer, x1, y1, x2, y2 in vias[word]])
                index += 1
            else:
                raise Refused(f"net {name}: unread word {word!r}")
    return connections, segments, via_shapes, patches


# CHECK

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech")
    parser.add_argument("block")
    parser.add_argument("routed")
    parser.add_argument("log")
    parser.add_argument("drc")
    parser.add_argument("--top-layer", default="M7")
    args = parser.parse_args()

    faults = []
    try:
        layers, widths, tech_vias = read_tech(args.tech)
        macro, (block_width, block_height), block_pins, obstructions = read_block(args.block)
        dbu, components, top_pins, nets = read_def(args.routed, tech_vias)
    except (OSError, Refused) as error:
        print(f"FAIL {error}")
        print("top abstract check failed")
        return 1

    # Layers: those of the technology up to the top routing layer, so a layer that it lacks is refused too.
    names = [name for name, _ in layers]
    if args.top_layer not in names:
        print(f"FAIL no layer {args.top_layer} in {args.tech}")
        return 1
    allowed = set(names[:names.index(args.top_layer) + 1])
    width = {name: round(value * dbu) for name, value in widths.items()}

    def layer_fault(layer, what):
        if layer not in allowed:
            faults.append(f"{what} on {layer}, above {args.top_layer} or not in the technology")

    # BLOCK INSTANCE

    instances = [(name, place) for name, (master, place) in components.items() if master == macro]
    if len(instances) != 1:
        print(f"FAIL {len(instances)} instances of {macro} in {args.routed}, not 1")
        print("top abstract check failed")
        return 1
    instance, place = instances[0]
    if place is None:
        faults.append(f"{instance} is not placed")
        place = (0, 0, "N")
    x0, y0, turn = place
    size = (round(block_width * dbu), round(block_height * dbu))

    def placed(shapes):
        result = []
        for layer, *rect in shapes:
            x1, y1, x2, y2 = orient(tuple(round(value * dbu) for value in rect), turn, *size)
            result.append((layer, x0 + x1, y0 + y1, x0 + x2, y0 + y2))
        return result

    blocked = placed(obstructions)

    # NETS

    net_of = {}
    for net, (connections, *_) in nets.items():
        for component, pin in connections:
            if component == instance:
                net_of[pin] = net

    length = 0
    joined = 0
    for pin in sorted(block_pins):
        net = net_of.get(pin)
        if net is None:
            faults.append(f"block pin {pin} is on no net")
            continue
        connections, segments, via_shapes, patches = nets[net]
        top = [name for component, name in connections if component == "PIN"]
        if len(top) != 1:
            faults.append(f"net {net} of block pin {pin} has {len(top)} top pins, not 1")
            continue
        if not top_pins.get(top[0]):
            faults.append(f"top pin {top[0]} has no placed shape")
            continue
        if not segments and not via_shapes:
            faults.append(f"net {net} of block pin {pin} has no wiring")
            continue

        # One group of shapes a piece of wiring; groups that touch are joined.
        pin_shapes = placed(block_pins[pin])
        groups = [top_pins[top[0]], pin_shapes]
        for layer, start, end in segments:
            layer_fault(layer, f"wire of net {net}")
            half = width.get(layer)
            if half is None:
                faults.append(f"net {net}: no width for layer {layer}")
                continue
            half //= 2
            (ax, ay, a_extension), (bx, by, b_extension) = start, end
            if ax != bx and ay != by:
                faults.append(f"net {net}: diagonal wire on {layer}")
                continue
            a_extension = half if a_extension is None else a_extension
            b_extension = half if b_extension is None else b_extension
            if (ax, ay) > (bx, by):
                (ax, ay, a_extension), (bx, by, b_extension) = (bx, by, b_extension), (ax, ay, a_extension)
            if ay == by:
                groups.append([(layer, ax - a_extension, ay - half, bx + b_extension, by + half)])
            else:
                groups.append([(layer, ax - half, ay - a_extension, bx + half, by + b_extension)])
            length += abs(bx - ax) + abs(by - ay)
        for shapes in via_shapes:
            for layer, *_ in shapes:
                layer_fault(layer, f"via of net {net}")
            groups.append(shapes)
        for patch in patches:
            layer_fault(patch[0], f"patch of net {net}")
            groups.append([patch])
        for layer, *_ in top_pins[top[0]]:
            layer_fault(layer, f"top pin {top[0]}")

        # Wiring may lie over the block's obstructions only within its own pin, else it was routed into the block.
        entered = set()
        for shapes in groups[2:]:
            for shape in shapes:
                for obstruction in blocked:
                    common = overlap(shape, obstruction)
                    if common and not any(inside(common, own) for own in pin_shapes) and shape[0] not in entered:
                        entered.add(shape[0])
                        faults.append(f"net {net}: wiring on {shape[0]} enters the obstruction of {instance} at "
                                      f"({common[1] / dbu:.3f}, {common[2] / dbu:.3f})")

        parent = list(range(len(groups)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                if root(first) != root(second) and any(touch(a, b) for a in groups[first] for b in groups[second]):
                    parent[root(first)] = root(second)
        if root(0) != root(1):
            faults.append(f"net {net}: top pin {top[0]} is not joined to block pin {pin} by its wiring")
        else:
            joined += 1

    # ROUTER LOG AND REPORT

    violations = None
    try:
        log = Path(args.log).read_text()
        report = Path(args.drc).read_text()
    except OSError as error:
        faults.append(f"router output missing: {error}")
        log = report = ""
    for line in log.splitlines():
        if line.startswith("ROUTE error"):
            faults.append(line)
    counts = re.findall(r"^ROUTE violations (\S+)", log, re.M)
    if not counts or not counts[-1].isdigit():
        faults.append(f"no violation count in {args.log}")
    else:
        violations = int(counts[-1])
        reported = len(re.findall(r"^violation type:", report, re.M))
        if reported != violations:
            faults.append(f"log gives {violations} violations and {args.drc} lists {reported}")
        if violations:
            faults.append(f"the router left {violations} violations")
    if not re.search(r"^ROUTE written", log, re.M):
        faults.append(f"the route did not finish ({args.log} has no 'ROUTE written')")

    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    print(f"TOP ABSTRACT pins {len(block_pins)}, nets joined {joined}, "
          f"violations {'unknown' if violations is None else violations}, wire length {length / dbu:.1f} um")
    if faults:
        print("top abstract check failed")
        return 1
    print("top abstract check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
