import csv
import math
import os
import re
import sys

import klayout.db as db
import numpy

from floorplan_picture import Picture, macro_label, read_die, read_macro_sizes, read_macros

HEIGHT_PIXELS = 760
BIN = 1.08
LEVELS = 24
# Blue through pale yellow to red
RAMP = [0x2c7bb6, 0x80bfdb, 0xe0f3c8, 0xfee090, 0xfc8d59, 0xd7191c]


def ramp_colour(fraction):
    position = fraction * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    share = position - low
    colour = 0
    for shift in (16, 8, 0):
        a = (RAMP[low] >> shift) & 0xff
        b = (RAMP[low + 1] >> shift) & 0xff
        colour |= round(a + (b - a) * share) << shift
    return colour


def read_voltages(path):
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows, [])
        names = ("Instance", "X location", "Y location", "Voltage")
        if not all(name in header for name in names):
            sys.exit(f"{path}: expected columns {', '.join(names)}, found {header}")
        columns = [header.index(name) for name in names]
        nodes = [[row[column] for column in columns] for row in rows]
    if not nodes:
        sys.exit(f"{path}: no nodes")
    instances = [node[0].replace("\\", "") for node in nodes]
    values = numpy.array([node[1:] for node in nodes], dtype=float)
    return instances, values[:, 0], values[:, 1], values[:, 2]


def read_supply(path):
    with open(path) as log:
        for line in log:
            found = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V", line)
            if found:
                return float(found.group(1))
    sys.exit(f"{path}: no supply voltage")


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_map.py OUT.png NET.voltage.csv LAYOUT.def LEF..")
    output, voltages, design = sys.argv[1:4]
    net = os.path.basename(voltages).split(".")[0]
    supply = read_supply(os.path.join(os.path.dirname(voltages), net + ".log"))
    instances, x, y, volts = read_voltages(voltages)
    drop = 1000 * numpy.abs(supply - volts)

    unit, die = read_die(design)
    macros = read_macros(design, unit, read_macro_sizes(sys.argv[4:]))
    if not macros:
        sys.exit(f"no macros in {design}")

    # The solver gives each macro a single node at its centre, so the macro is filled with the colour of that node.
    macro_drop = {}
    on_cells = numpy.ones(len(drop), dtype=bool)
    for index, instance in enumerate(instances):
        if instance in macros:
            macro_drop[instance] = drop[index]
            on_cells[index] = False
    missing = sorted(set(macros) - set(macro_drop))
    if missing:
        sys.exit(f"{voltages}: no node on {', '.join(missing)}")

    # WORST DROP PER BIN

    columns = math.ceil(die.width() / BIN)
    rows = math.ceil(die.height() / BIN)
    column = numpy.clip(((x[on_cells] - die.left) / BIN).astype(int), 0, columns - 1)
    row = numpy.clip(((y[on_cells] - die.bottom) / BIN).astype(int), 0, rows - 1)
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, (row, column), drop[on_cells])

    peak = int(numpy.argmax(drop))
    top = 5 * math.ceil(drop[peak] / 5)
    step = top / LEVELS

    picture = Picture()
    level_layers = [picture.layer(ramp_colour((level + 0.5) / LEVELS)) for level in range(LEVELS)]
    outline = picture.layer(0xffffff, 0x404040, 1, 1)
    macro_layer = picture.layer(0xffffff, 0x000000, 2, 1)
    text = picture.layer(0x202020)

    def level_of(value):
        return level_layers[min(int(value / step), LEVELS - 1)]

    # MAP

    for r in range(rows):
        for c in range(columns):
            if worst[r, c] < 0:
                continue
            left = die.left + c * BIN
            bottom = die.bottom + r * BIN
            picture.box(level_of(worst[r, c]), db.DBox(left, bottom, min(left + BIN, die.right), min(bottom + BIN, die.top)))
    picture.box(outline, die)
    for name, box in macros.items():
        picture.box(level_of(macro_drop[name]), box)
        picture.box(macro_layer, box)
        picture.text(text, macro_label(name) or "", box.center(), 3.0, vertical=True)

    if instances[peak] in macros:
        where = (macro_label(instances[peak]) or "MACRO").upper()
    else:
        where = "+"
        mark = db.DPoint(x[peak], y[peak])
        picture.box(text, db.DBox(mark.x - 2.5, mark.y - 0.3, mark.x + 2.5, mark.y + 0.3))
        picture.box(text, db.DBox(mark.x - 0.3, mark.y - 2.5, mark.x + 0.3, mark.y + 2.5))

    # SCALE

    bar_left = die.right + 6.0
    bar_width = 6.0
    bar_bottom = die.bottom + 0.15 * die.height()
    bar_height = 0.7 * die.height()
    for level in range(LEVELS):
        low = bar_bottom + level * bar_height / LEVELS
        picture.box(level_layers[level], db.DBox(bar_left, low, bar_left + bar_width, low + bar_height / LEVELS))
    picture.box(outline, db.DBox(bar_left, bar_bottom, bar_left + bar_width, bar_bottom + bar_height))
    for tick in range(0, top + 1, 5):
        height = bar_bottom + tick / top * bar_height
        picture.box(text, db.DBox(bar_left + bar_width, height - 0.15, bar_left + bar_width + 1.5, height + 0.15))
        picture.text(text, f"{tick}", db.DPoint(bar_left + bar_width + 5.0, height), 2.8)
    picture.text(text, "DROP IN MILLIVOLTS", db.DPoint(bar_left + bar_width + 11.0, bar_bottom + bar_height / 2), 2.8,
                 vertical=True)

    title = f"{net} DROP, WORST {drop[peak]:.1f} MILLIVOLTS AT {where}"
    picture.text(text, title, db.DPoint(die.center().x, die.top + 6.0), 3.4)

    area = db.DBox(die.left - 4.0, die.bottom - 4.0, bar_left + bar_width + 15.0, die.top + 12.0)
    picture.save(output, area, HEIGHT_PIXELS)
    cells = drop[on_cells]
    print(f"drop map {output}: {net} at {supply:.3f} V, worst {drop[peak]:.2f} mV at {instances[peak]} "
          f"({x[peak]:.2f}, {y[peak]:.2f}); {len(cells)} cell nodes, worst {cells.max():.2f} mV, "
          f"mean {cells.mean():.2f} mV; scale 0 to {top} mV")


if __name__ == "__main__":
    main()
