"""Stream a routed DEF to GDS with the kit's cell layouts, on the layers of the seven-metal stack.

Usage: merge_gds.py OUT.gds DESIGN.def --lef TECH.lef CELLS.lef ... --gds CELLS.gds ... [--allow-empty REGEX]
"""
import argparse
import os
import re
import sys

import klayout.db as db

# GDS layer of each LEF layer, as in the kit's layer map, M1 to M7 and the cuts below M7 only
DRAWING = {
    "M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70,
    "V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65,
}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
BOUNDARY = (100, 0)


def layer_map():
    lines = [f"BOUNDARY : {BOUNDARY[0]}/{BOUNDARY[1]}", "DIEAREA : 235/0"]
    for name, number in DRAWING.items():
        lines.append(f"{name} : {number}/0")
        if name.startswith("M"):
            lines.append(f"{name}.PIN : {number}/{PIN_DATATYPE}")
            lines.append(f"{name}.LABEL : {number}/{LABEL_DATATYPE}")
    return db.LayerMap.from_string("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^$")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # LEF paths count from the DEF's folder, and a LEF that is not found only warns: the vias are then lost.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.layer_map = layer_map()
    config.read_all_layers = False
    config.produce_cell_outlines = False
    # The kit's cell layouts are drawn at 0.25 nm. The DEF is read at that unit too: a layout that takes a finer
    # unit later keeps its integer coordinates, and the design shrank to a quarter.
    config.dbu = 0.00025

    layout = db.Layout()
    layout.dbu = 0.00025
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"{args.def_file}: top cell {top.name}, {top.child_instances()} instances")

    # The DEF reader draws each cell from its LEF abstract; those drawings are cleared and the kit's layouts read
    # in their place. Vias keep the DEF's own geometry.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # A cell still empty has no layout in the kit; only the names that --allow-empty matches may stay so.
    allowed = re.compile(args.allow_empty)
    missing = []
    used = {layout.cell(index).name for index in top.called_cells()}
    for cell in layout.each_cell():
        if cell.name in used and cell.is_empty() and not cell.name.startswith("VIA"):
            if not allowed.match(cell.name):
                missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)
    merged.write(args.out)
    layers = sorted(f"{info.layer}/{info.datatype}" for info in merged.layer_infos())
    print(f"{args.out}: layers {' '.join(layers)}")


if __name__ == "__main__":
    main()
