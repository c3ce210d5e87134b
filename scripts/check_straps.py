"""Share of the routing tracks that the supply straps take on each strap layer.

Run under openroad -python: check_straps.py GRID.def LEF..
A track counts as taken where a signal wire of minimum width on it would break the spacing to a strap.
"""
import sys

import odb

# M6 and M7 are held to the specification; M3 and M4 carry the straps under the M5 straps and the horizontal
# straps that the edge feed needs, and keep the same share so that signal routing still closes there.
LIMITS = {"M3": 0.30, "M4": 0.30, "M6": 0.30, "M7": 0.30}


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_straps.py GRID.def LEF..")
    db = odb.dbDatabase.create()
    for lef in sys.argv[2:]:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), sys.argv[1])
    if db.getChip() is None:
        sys.exit(f"FAIL cannot read {sys.argv[1]}\nstrap check failed")
    block = db.getChip().getBlock()
    unit = block.getDefUnits()

    faults = []
    for name, limit in LIMITS.items():
        layer = db.getTech().findLayer(name)
        vertical = layer.getDirection() == "VERTICAL"
        grid = block.findTrackGrid(layer)
        if grid is None:
            faults.append(f"{name} has no tracks")
            continue
        tracks = grid.getGridX() if vertical else grid.getGridY()
        straps = []
        for net in block.getNets():
            if not net.getSigType() in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia() or shape.getTechLayer().getName() != name:
                        continue
                    low, high = (shape.xMin(), shape.xMax()) if vertical else (shape.yMin(), shape.yMax())
                    length = (shape.yMax() - shape.yMin()) if vertical else (shape.xMax() - shape.xMin())
                    straps.append((low, high, length))
        if not straps:
            faults.append(f"{name} has no straps")
            continue
        half_wire = layer.getWidth() / 2
        taken = 0
        for track in tracks:
            for low, high, length in straps:
                clearance = layer.getSpacing(high - low, length) + half_wire
                if low - clearance < track < high + clearance:
                    taken += 1
                    break
        share = taken / len(tracks)
        widths = sorted({(high - low) / unit for low, high, _ in straps})
        print(f"{name}: {len(straps)} strap shapes of width {widths} um take {taken} of {len(tracks)} tracks, "
              f"{100 * share:.1f}% (limit {100 * limit:.0f}%)")
        if share > limit:
            faults.append(f"{name} straps take {100 * share:.1f}% of the tracks")
    for fault in faults:
        print(f"FAIL {fault}")
    print("strap check " + ("failed" if faults else "passed"))
    sys.exit(1 if faults else 0)


main()
