#!/usr/bin/env python3
"""Which of sign-off's DRC windows a set of runs checked, and how many of the die's windows that leaves out.

A report, not a check: sign-off judges each window itself. Each run folder holds the window layouts that its
DRC read (drc/window*.gds), clipped from the final GDS with a margin of about 0.6 um. The die is cut into
ceil(width / 10 um) columns and ceil(height / 10 um) rows of equal tiles (14 x 21 = 294 on 2.0, as sign-off's
note counts them), and a window is named by the tile that holds the centre of its via shapes.

usage: drc_windows.py DIE_WIDTH_UM DIE_HEIGHT_UM RUN_FOLDER... (KLayout's Python module)
"""
import glob
import math
import sys

import klayout.db as db

STEP_UM = 10.0
VIA_LAYERS = ((21, 0), (25, 0), (35, 0))


def windows(folder, tile_w, tile_h):
    files = glob.glob(folder + "/drc/window*.gds")
    if not files:
        sys.exit(f"drc_windows: {folder} holds no window layouts")
    tiles = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        region = db.Region()
        for layer in VIA_LAYERS:
            index = layout.find_layer(*layer)
            if index is not None:
                region += db.Region(layout.top_cell().begin_shapes_rec(index))
        if region.is_empty():
            sys.exit(f"drc_windows: {name} has no via shapes to place it by")
        box = region.bbox().to_dtype(layout.dbu)
        tiles.add((int((box.left + box.right) / 2 // tile_w), int((box.bottom + box.top) / 2 // tile_h)))
    if len(tiles) != len(files):
        sys.exit(f"drc_windows: {folder}: {len(files)} windows fall on {len(tiles)} tiles")
    return tiles


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns = math.ceil(width / STEP_UM)
    rows = math.ceil(height / STEP_UM)
    seen = set()
    for folder in sys.argv[3:]:
        tiles = windows(folder, width / columns, height / rows)
        new = len(tiles - seen)
        seen |= tiles
        print(f"{folder}: {len(tiles)} windows, {new} new, {len(seen)} so far")
    missing = sorted((x, y) for x in range(columns) for y in range(rows) if (x, y) not in seen)
    print(f"windows checked: {len(seen)} of {columns * rows}")
    print("not checked (column, row of the tile, from the origin): " + (" ".join(f"{x},{y}" for x, y in missing) or "none"))


if __name__ == "__main__":
    main()
