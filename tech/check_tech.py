#!/usr/bin/env python3
"""Hold a technology LEF, and optionally a GDS, to the seven-metal stack."""
import argparse
import re
import sys

TOP_METAL = "M7"
TOP_CUT = "V6"


def lef_layers(text):
    """Layers in declaration order as (name, type), and every name that a VIA or VIARULE uses."""
    layers = []
    used = {}
    current = None
    for line in text.splitlines():
        start = re.match(r"\s*(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$", line)
        if current is None and start:
            current = start.groups()
            if current[0] == "LAYER":
                layers.append([current[1], ""])
            continue
        if current is None:
            continue
        if re.match(rf"\s*END\s+{re.escape(current[1])}\s*$", line):
            current = None
            continue
        kind, name = current
        found = re.match(r"\s*TYPE\s+(\w+)", line)
        if kind == "LAYER" and found:
            layers[-1][1] = found.group(1)
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if kind != "LAYER" and found:
            used.setdefault(f"{kind} {name}", set()).add(found.group(1))
    return [tuple(layer) for layer in layers], used


def check_lef(path):
    with open(path) as handle:
        layers, used = lef_layers(handle.read())
    faults = []
    routing = [name for name, kind in layers if kind == "ROUTING"]
    cuts = [name for name, kind in layers if kind == "CUT"]
    names = [name for name, _ in layers]
    if not routing:
        faults.append("no routing layer")
    elif routing[-1] != TOP_METAL:
        faults.append(f"top routing layer is {routing[-1]}, not {TOP_METAL}")
    if TOP_CUT not in cuts:
        faults.append(f"no cut layer {TOP_CUT}")
    else:
        above = [name for name in names[names.index(TOP_CUT) + 1:] if name in cuts]
        if above:
            faults.append(f"cut layers above {TOP_CUT}: {' '.join(above)}")
    for owner, needed in sorted(used.items()):
        missing = sorted(needed - set(names))
        if missing:
            faults.append(f"{owner} names undeclared layers {' '.join(missing)}")
    print(f"{path}: routing {' '.join(routing)}; cuts {' '.join(cuts)}")
    return faults


def forbidden_gds_layers(layer_properties):
    """GDS layer numbers of metals above the top metal and of their cuts, from KLayout's layer properties."""
    with open(layer_properties) as handle:
        text = handle.read()
    top = int(TOP_METAL[1:])
    numbers = {}
    for number, _, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\w+)\s", text):
        metal = re.fullmatch(r"M(\d+)", name)
        cut = re.fullmatch(r"V(\d+)", name)
        if (metal and int(metal.group(1)) > top) or (cut and int(cut.group(1)) >= top) or name == "Pad":
            numbers[int(number)] = name
    if not numbers:
        sys.exit(f"{layer_properties}: found no layer above {TOP_METAL}, so the GDS check cannot run")
    return numbers


def check_gds(path, layer_properties):
    import klayout.db as db

    numbers = forbidden_gds_layers(layer_properties)
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        return [f"{path}: no top cell"]
    faults = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = sum(1 for _ in top.begin_shapes_rec(index))
        if shapes:
            faults.append(f"{shapes} shapes on {info.layer}/{info.datatype} ({numbers[info.layer]})")
    print(f"{path}: looked for shapes on GDS layers {' '.join(str(n) for n in sorted(numbers))}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--gds")
    parser.add_argument("--layers", help="KLayout layer properties (.lyp) that name the GDS layers")
    args = parser.parse_args()

    faults = check_lef(args.lef)
    if args.gds:
        if not args.layers:
            sys.exit("--gds needs --layers")
        faults += check_gds(args.gds, args.layers)
    for fault in faults:
        print(f"FAIL {fault}")
    print("tech check " + ("failed" if faults else "passed"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
