"""Print the [power] feed points of signoff/dpc.toml from the supply pins of a grid DEF.

Run under openroad -python: power_sources.py GRID.def LEF..
Each supply pin (an M7 strap end on the north or south edge, an M6 strap end on the west or east edge)
gives one point at its centre. check_floorplan.py holds the configuration to the same pins.
"""
import sys

import odb


def supply_points(block):
    unit = block.getDefUnits()
    points = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                x = (shape.xMin() + shape.xMax()) / 2 / unit
                y = (shape.yMin() + shape.yMax()) / 2 / unit
                points.setdefault(bterm.getName(), []).append([shape.getTechLayer().getName(), round(x, 3), round(y, 3)])
    return {net: sorted(found) for net, found in points.items()}


def main():
    db = odb.dbDatabase.create()
    for lef in sys.argv[2:]:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), sys.argv[1])
    if db.getChip() is None:
        sys.exit(f"cannot read {sys.argv[1]}")
    for net, points in sorted(supply_points(db.getChip().getBlock()).items()):
        rows = ",\n    ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
        print(f"sources.{net} = [\n    {rows},\n]")


if __name__ == "__main__":
    main()
