import re
import sys

import klayout.db as db
import klayout.lay as lay

STATIONS = 4
HEIGHT_PIXELS = 760
MARGIN = 16.0
LABEL_CLEARANCE = 3.0
LABEL_STEP = 0.5

STRAP_COLOURS = {"M5": 0xb8d4b0, "M6": 0xe8a0a0, "M7": 0x8fb0e0}
STRAP_ORDER = ("M5", "M7", "M6")
BANK_COLOUR = 0xf2c879
LOG_COLOUR = 0xb99ad8
TEXT_COLOUR = 0x202020
LINE_COLOUR = 0x404040

# Pin groups by port name, in the order they are matched
PIN_GROUPS = [
    ("station 0", r"^st0_", 0xd62728),
    ("station 1", r"^st1_", 0x2a7ab8),
    ("station 2", r"^st2_", 0xd68a00),
    ("station 3", r"^st3_", 0x2e9e44),
    ("containment", r"^port_(contain|block)\b", 0x8c3fa8),
    ("completion", r"^cpl_", 0x1a8f8f),
    ("clock and reset", r"^(clk|rst_n)$", 0x000000),
    ("ring", r"^ring_", 0xc2185b),
    ("scan", r"^scan_", 0x6d6d6d),
]


def read_macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        block = False
        size = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, block, size = words[1], False, None
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    block = True
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if block and size:
                        sizes[name] = size
                    name = None
    return sizes


def def_statements(path, section):
    inside = False
    words = []
    with open(path) as design:
        for line in design:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            words.extend(line.split())
            if words and words[-1] == ";":
                yield words
                words = []


def read_die(path):
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                return unit, db.DBox(*(value / unit for value in numbers[:4]))
    sys.exit(f"no DIEAREA in {path}")


def read_core(path, unit):
    box = db.DBox()
    with open(path) as design:
        for line in design:
            if line.startswith("ROW "):
                words = line.split()
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                box += db.DBox(x / unit, y / unit, (x + count * step) / unit, y / unit)
            elif line.startswith("COMPONENTS"):
                break
    return box


def read_macros(path, unit, sizes):
    macros = {}
    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1].replace("\\", ""), words[2]
        if master not in sizes:
            continue
        at = words.index("(")
        x, y = float(words[at + 1]) / unit, float(words[at + 2]) / unit
        width, height = sizes[master]
        if words[at + 4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros[name] = db.DBox(x, y, x + width, y + height)
    return macros


def read_pins(path, unit):
    pins = []
    for words in def_statements(path, "PINS"):
        if "POWER" in words or "GROUND" in words:
            continue
        name = words[1]
        layer = words.index("LAYER")
        corners = [float(word) / unit for word in words[layer + 3:layer + 5] + words[layer + 7:layer + 9]]
        place = max(words.index(key) for key in ("PLACED", "FIXED") if key in words)
        x, y = float(words[place + 2]) / unit, float(words[place + 3]) / unit
        pins.append((name, db.DPoint(x + (corners[0] + corners[2]) / 2, y + (corners[1] + corners[3]) / 2)))
    return pins


def read_straps(path, unit, layers):
    straps = {layer: [] for layer in layers}
    for words in def_statements(path, "SPECIALNETS"):
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW") and words[index + 1] in straps:
                layer, width = words[index + 1], float(words[index + 2]) / unit
                points = []
                cursor = index + 3
                while cursor < len(words) and words[cursor] not in ("NEW", ";"):
                    if words[cursor] == "(":
                        x = words[cursor + 1]
                        y = words[cursor + 2]
                        last = points[-1] if points else (0.0, 0.0)
                        points.append((last[0] if x == "*" else float(x) / unit, last[1] if y == "*" else float(y) / unit))
                        cursor += 4
                    else:
                        cursor += 1
                if len(points) == 2 and width > 0:
                    (x1, y1), (x2, y2) = points
                    half = width / 2
                    if x1 == x2:
                        straps[layer].append(db.DBox(x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                    else:
                        straps[layer].append(db.DBox(min(x1, x2), y1 - half, max(x1, x2), y1 + half))
                index = cursor
            else:
                index += 1
    return straps


def macro_label(name):
    found = re.match(r"g_(bank|log)\[(\d+)\]", name)
    return f"{found.group(1)} {found.group(2)}" if found else None


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()
        self.texts = []

    def layer(self, fill, frame=None, width=1, pattern=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, width, pattern))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    # The built-in font has capitals only, 0.7 um tall at magnification one, so labels print in upper case.
    def text_shapes(self, string, centre, height, vertical):
        shapes = self.font.text(string, self.layout.dbu, height / 0.7)
        box = shapes.bbox()
        shift = db.Trans(-box.center().x, -box.center().y)
        turn = db.Trans.R90 if vertical else db.Trans.R0
        move = db.Trans(round(centre.x / self.layout.dbu), round(centre.y / self.layout.dbu))
        return shapes.transformed(move * turn * shift)

    def text(self, layer, string, centre, height, vertical=False):
        shapes = self.text_shapes(string, centre, height, vertical)
        self.top.shapes(layer).insert(shapes)
        box = shapes.bbox().to_dtype(self.layout.dbu)
        self.texts.append((string, box))
        return box

    def crowding(self, box):
        grown = box.enlarged(LABEL_CLEARANCE, LABEL_CLEARANCE)
        return [string for string, placed in self.texts if grown.overlaps(placed)]

    # A label that would cover text already drawn is moved along its edge, nearest free position
    # first, and must stay inside the picture.
    def label(self, layer, string, centre, height, vertical, area):
        box = self.text_shapes(string, centre, height, vertical).bbox().to_dtype(self.layout.dbu)
        along = db.DVector(0, LABEL_STEP) if vertical else db.DVector(LABEL_STEP, 0)
        distance = 0
        while True:
            inside = False
            for side in ((1,) if distance == 0 else (-1, 1)):
                shift = along * (side * distance)
                moved = box.moved(shift)
                if not area.contains(moved.p1) or not area.contains(moved.p2):
                    continue
                inside = True
                if not self.crowding(moved):
                    return self.text(layer, string, centre + shift, height, vertical)
            if not inside:
                sys.exit(f"no room for label {string} near {centre}: along its edge it meets "
                         + ", ".join(self.crowding(box)) + " or leaves the picture")
            distance += 1

    def check_texts(self):
        for index, (first, first_box) in enumerate(self.texts):
            for second, second_box in self.texts[index + 1:]:
                if first_box.overlaps(second_box):
                    sys.exit(f"labels {first} at {first_box} and {second} at {second_box} overlap")

    # The view takes the layout over, so a picture can be saved only once.
    def save(self, path, area, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.show_layout(self.layout, False)
        view.active_cellview().cell = self.top
        view.clear_layers()
        for index, fill, frame, width, pattern in self.styles:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.width = width
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        width = round(height * area.width() / area.height())
        view.save_image_with_options(path, width, height, oversampling=2, target=area)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: floorplan_picture.py OUT.png FLOORPLAN.def LEF..")
    output, design = sys.argv[1], sys.argv[2]
    sizes = read_macro_sizes(sys.argv[3:])
    unit, die = read_die(design)
    core = read_core(design, unit)
    macros = read_macros(design, unit, sizes)
    pins = read_pins(design, unit)
    straps = read_straps(design, unit, STRAP_COLOURS)

    banks = {int(m.group(1)): box for name, box in macros.items() if (m := re.match(r"g_bank\[(\d+)\]", name))}
    logs = {int(m.group(1)): box for name, box in macros.items() if (m := re.match(r"g_log\[(\d+)\]", name))}
    if len(banks) != 8 or len(logs) != 4 or core.empty():
        sys.exit(f"expected 8 banks, 4 logs and rows in {design}, found {len(banks)}, {len(logs)}")
    for layer, shapes in straps.items():
        if not shapes:
            sys.exit(f"no {layer} straps in {design}")

    picture = Picture()

    # LAYERS, BOTTOM FIRST

    strap_layers = {layer: picture.layer(STRAP_COLOURS[layer]) for layer in STRAP_ORDER}
    outline = picture.layer(0xffffff, LINE_COLOUR, 1, 1)
    band = picture.layer(LINE_COLOUR)
    bank_layer = picture.layer(BANK_COLOUR, 0x805a10, 1)
    log_layer = picture.layer(LOG_COLOUR, 0x4a2a78, 1)
    group_layers = {name: picture.layer(colour) for name, _, colour in PIN_GROUPS}
    text = picture.layer(TEXT_COLOUR)

    # STRAPS

    for layer, shapes in straps.items():
        for shape in shapes:
            picture.box(strap_layers[layer], shape)

    # DIE, CORE AND STATION BANDS

    picture.box(outline, die)
    picture.box(outline, core)
    band_height = core.height() / STATIONS
    line = 0.35
    for station in range(STATIONS + 1):
        y = core.top - station * band_height
        picture.box(band, db.DBox(die.left - MARGIN + 1.0, y - line / 2, die.right, y + line / 2))
    for station in range(STATIONS):
        y = core.top - (station + 0.5) * band_height
        picture.text(group_layers[f"station {station}"], f"station {station}",
                     db.DPoint(die.left - MARGIN + 4.5, y), 3.6, vertical=True)

    # MACROS

    for index, box in banks.items():
        picture.box(bank_layer, box)
        picture.text(text, f"bank {index}", box.center(), 3.6, vertical=True)
    for index, box in logs.items():
        picture.box(log_layer, box)
        picture.text(text, f"log {index}", box.center(), 3.6, vertical=True)

    # PINS

    # The pin shapes are far under a pixel, so every pin is drawn as a tick outside the die edge.
    tick = 3.0
    half = 0.12
    found = {name: [] for name, _, _ in PIN_GROUPS}
    for name, point in pins:
        group = next((group for group, pattern, _ in PIN_GROUPS if re.search(pattern, name)), None)
        if group is None:
            sys.exit(f"pin {name} is in no group")
        found[group].append(point)
        if point.x <= die.left + 0.2:
            mark = db.DBox(die.left - tick, point.y - half, die.left, point.y + half)
        elif point.x >= die.right - 0.2:
            mark = db.DBox(die.right, point.y - half, die.right + tick, point.y + half)
        elif point.y <= die.bottom + 0.2:
            mark = db.DBox(point.x - half, die.bottom - tick, point.x + half, die.bottom)
        else:
            mark = db.DBox(point.x - half, die.top, point.x + half, die.top + tick)
        picture.box(group_layers[group], mark)

    # LEGEND

    legend_y = die.bottom - MARGIN + 4.0
    x = die.left + 16.0
    for layer in ("M5", "M6", "M7"):
        picture.box(strap_layers[layer], db.DBox(x, legend_y - 1.2, x + 6.0, legend_y + 1.2))
        picture.text(text, f"{layer} straps", db.DPoint(x + 18.0, legend_y), 2.6)
        x += 34.0
    picture.box(bank_layer, db.DBox(x, legend_y - 1.2, x + 3.0, legend_y + 1.2))
    picture.box(log_layer, db.DBox(x + 3.0, legend_y - 1.2, x + 6.0, legend_y + 1.2))
    picture.text(text, "SRAM", db.DPoint(x + 13.0, legend_y), 2.6)

    # PIN GROUP LABELS

    area = db.DBox(die.left - MARGIN, die.bottom - MARGIN, die.right + MARGIN, die.top + MARGIN)
    label = 3.0
    gap = tick + 2.6
    points = found["containment"]
    picture.label(group_layers["containment"], "port_contain, port_block",
                  db.DPoint(sum(p.x for p in points) / len(points), die.top + gap), label, False, area)
    points = found["completion"]
    picture.label(group_layers["completion"], "completion",
                  db.DPoint(die.right + gap, sum(p.y for p in points) / len(points)), label, True, area)
    points = found["clock and reset"]
    picture.label(group_layers["clock and reset"], "clk, rst_n",
                  db.DPoint(die.right + gap, sum(p.y for p in points) / len(points)), label, True, area)
    points = found["ring"]
    picture.label(group_layers["ring"], "ring",
                  db.DPoint(sum(p.x for p in points) / len(points), die.bottom - gap), label, False, area)
    points = sorted(p.x for p in found["scan"])
    picture.label(group_layers["scan"], "scan", db.DPoint(points[0] + 5.0, die.bottom - gap), label, False, area)

    picture.check_texts()
    picture.save(output, area, HEIGHT_PIXELS)
    print(f"floorplan picture {output}: {len(banks)} banks, {len(logs)} logs, {len(pins)} pins, "
          + ", ".join(f"{len(straps[layer])} {layer} straps" for layer in ("M5", "M6", "M7")))


if __name__ == "__main__":
    main()
