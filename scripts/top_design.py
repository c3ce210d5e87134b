#!/usr/bin/env python3
"""Top of its own for the block's abstract: dpc_top.v, with one port per signal pin of the block, and the
floorplan table that flow/top_route.tcl reads (die, block origin, one top pin a line).

Usage: top_design.py BLOCK.lef OUT_DIR [--margin UM]
"""
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# The block's origin goes on these steps, the periods of every layer's tracks in tech/tracks.tcl, so that its
# pins keep to the tracks of the top.
X_STEP = 0.576
Y_STEP = 8.64

BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_macro(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1[ \t]*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"FAIL no macro in {path}")
    name, body = macro.groups()
    size = re.search(r"^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"FAIL macro {name} has no SIZE")
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1[ \t]*$", body, re.S | re.M):
        pin, pin_body = match.groups()
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        shapes = []
        layer = None
        for words in (line.split() for line in pin_body.splitlines()):
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins.append({
            "name": pin,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "shapes": shapes,
        })
    return name, float(size.group(1)), float(size.group(2)), pins


def edge_shape(shapes, width, height):
    """The shape on the outline and its edge; else the shape nearest to an edge."""
    best = None
    for layer, x1, y1, x2, y2 in shapes:
        for edge, gap in (("left", x1), ("right", width - x2), ("bottom", y1), ("top", height - y2)):
            if best is None or gap < best[0]:
                best = (gap, edge, (layer, x1, y1, x2, y2))
    return best


def snap_up(value, step):
    return round(step * math.ceil(value / step - 1e-9), 4)


def port_declarations(pins):
    buses = defaultdict(list)
    directions = {}
    order = []
    for pin in pins:
        bit = BIT.match(pin["name"])
        base, index = (bit.group(1), int(bit.group(2))) if bit else (pin["name"], None)
        if base not in buses:
            order.append(base)
        buses[base].append(index)
        directions.setdefault(base, set()).add(pin["direction"].lower())
    declarations = []
    for base in order:
        indices = buses[base]
        if len(directions[base]) != 1:
            sys.exit(f"FAIL bus {base} mixes directions {sorted(directions[base])}")
        direction = directions[base].pop()
        if indices == [None]:
            declarations.append((direction, "", base))
            continue
        if None in indices or len(set(indices)) != len(indices) or set(indices) != set(range(min(indices), max(indices) + 1)):
            sys.exit(f"FAIL bus {base} has bits {sorted(i for i in indices if i is not None)}, not a whole range")
        declarations.append((direction, f"[{max(indices)}:{min(indices)}] ", base))
    return declarations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--margin", type=float, default=20.0, help="least room around the block, um")
    args = parser.parse_args()

    macro, width, height, pins = read_macro(args.lef)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if not signals:
        sys.exit(f"FAIL no signal pins in {args.lef}")

    # FLOORPLAN

    origin_x = snap_up(args.margin, X_STEP)
    origin_y = snap_up(args.margin, Y_STEP)
    die_width = round(width + 2 * origin_x, 4)
    die_height = round(height + 2 * origin_y, 4)

    lines = [f"die {die_width:.4f} {die_height:.4f}", f"block {macro} {origin_x:.4f} {origin_y:.4f}"]
    edges = defaultdict(int)
    for pin in signals:
        if not pin["shapes"]:
            sys.exit(f"FAIL pin {pin['name']} has no shape")
        gap, edge, (layer, x1, y1, x2, y2) = edge_shape(pin["shapes"], width, height)
        # A pin off the outline still gets its top pin on the nearest edge, so that the route shows it unreachable.
        if gap > 1e-6:
            print(f"NOTE pin {pin['name']} lies {gap:.3f} um inside the {edge} edge")
        edges[edge] += 1
        shape_width, shape_height = x2 - x1, y2 - y1
        center_x = origin_x + (x1 + x2) / 2
        center_y = origin_y + (y1 + y2) / 2
        if edge == "left":
            center_x = shape_width / 2
        elif edge == "right":
            center_x = die_width - shape_width / 2
        elif edge == "bottom":
            center_y = shape_height / 2
        else:
            center_y = die_height - shape_height / 2
        lines.append(f"pin {pin['name']} {layer} {center_x:.4f} {center_y:.4f} {shape_width:.4f} {shape_height:.4f}")

    # NETLIST

    declarations = port_declarations(signals)
    verilog = ["module dpc_top ("]
    verilog += [f"    {base}{',' if number < len(declarations) - 1 else ''}" for number, (_, _, base) in enumerate(declarations)]
    verilog.append(");")
    verilog += [f"  {direction} {bits}{base};" for direction, bits, base in declarations]
    verilog.append("")
    verilog.append(f"  {macro} u_dpc (")
    verilog += [f"    .{base}({base}){',' if number < len(declarations) - 1 else ''}"
                for number, (_, _, base) in enumerate(declarations)]
    verilog.append("  );")
    verilog.append("endmodule")

    args.out_dir.mkdir(parents=True, exist_ok=True)
    (args.out_dir / "dpc_top.v").write_text("\n".join(verilog) + "\n")
    (args.out_dir / "top_floorplan.txt").write_text("\n".join(lines) + "\n")
    supplies = ", ".join(pin["name"] for pin in pins if pin not in signals)
    print(f"TOP {len(signals)} signal pins in {len(declarations)} ports, by edge {dict(sorted(edges.items()))}, "
          f"die {die_width:.3f} x {die_height:.3f} um, block at ({origin_x:.3f}, {origin_y:.3f}), "
          f"supplies left open: {supplies or 'none'}")


if __name__ == "__main__":
    main()
