"""Pictures of a metal-only change: the routed wires of the nets that the change routed again, the spare gates it
used, the registers it split and the cells whose pins moved, with the macros and the free spare gates and flops,
over the die (OUT.png) and over the window of the change (OUT-zoom.png).

usage: metal_picture.py OUT.png FINAL.def ECO.log SPARES.log LEF..

FINAL.def is the final layout after the change; ECO.log is the log of the change's stage (lines 'ECO spare NAME',
'ECO touched NET', 'ECO register CELL/PIN -> NET'); SPARES.log is the mapping's log (lines 'ECO   moved CELL/PIN').
"""
import re
import sys

import klayout.db as db

from floorplan_picture import Picture, def_statements, macro_label, read_die, read_macro_sizes, read_macros

MARK = 1.6        # um, drawn size of one marked cell
SPARE_MARK = 0.8  # um, drawn size of one free spare
WIRE = 0.5        # um, drawn width of a wire, far wider than drawn so that it shows at this scale
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def read_places(path, unit):
    text = open(path).read()
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"{path} has no COMPONENTS section")
    return {name.replace("\\", ""): (master, db.DPoint(int(x) / unit, int(y) / unit))
            for name, master, x, y in COMPONENT.findall(text[start:end])}


def read_log(path, pattern):
    found = re.findall(pattern, open(path).read(), re.M)
    if not found:
        sys.exit(f"{path}: no line matches {pattern}")
    return [name.replace("\\", "") for name in found]


# The segments of a net's ROUTED and NEW statements: consecutive points of one layer make a wire, a '*' repeats
# the coordinate before it, and a via or a rectangle ends nothing that needs drawing here.
def read_wires(path, unit, names):
    wires = {}
    for words in def_statements(path, "NETS"):
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in names:
            continue
        name = words[1].replace("\\", "")
        segments = []
        index = 2
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                index += 2
                last = None
                while index < len(words) and words[index] not in ("NEW", "+", ";"):
                    if words[index] == "(":
                        close = words.index(")", index)
                        coords = words[index + 1:close]
                        x = last[0] if coords[0] == "*" else int(coords[0]) / unit
                        y = last[1] if coords[1] == "*" else int(coords[1]) / unit
                        if last is not None and (x, y) != last:
                            segments.append((layer, last, (x, y)))
                        last = (x, y)
                        index = close + 1
                    elif words[index] == "RECT":
                        index += 6
                    else:
                        index += 1
                continue
            index += 1
        wires[name] = segments
    missing = sorted(set(names) - set(wires))
    if missing:
        sys.exit(f"{path}: no net {', '.join(missing[:5])} ({len(missing)} missing)")
    return wires


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    output, final_def, eco_log, spares_log = sys.argv[1:5]
    unit, die = read_die(final_def)
    macros = read_macros(final_def, unit, read_macro_sizes(sys.argv[5:]))
    places = read_places(final_def, unit)

    used = read_log(eco_log, r"^ECO spare (\S+) ")
    touched = read_log(eco_log, r"^ECO touched (\S+)$")
    registers = read_log(eco_log, r"^ECO register (\S+)/\S+ -> ")
    moved = read_log(spares_log, r"^ECO\s+moved (\S+)/\S+")
    wires = read_wires(final_def, unit, set(touched))
    routed = [name for name, segments in wires.items() if segments]
    if not routed:
        sys.exit(f"{final_def}: the touched nets have no routed wires")
    for name in used + registers + moved:
        if name not in places:
            sys.exit(f"{final_def}: no component {name}")
    free = [place for name, (master, place) in places.items()
            if name.startswith("spare_") and name not in used and not master.startswith("TIE")]
    changed = set(moved) - set(registers)

    # The window of the change: every marked cell and wire, 6 um around.
    points = [places[name][1] for name in used + registers + moved]
    points += [db.DPoint(*end) for segments in wires.values() for layer, start, end in segments]
    window = db.DBox(min(p.x for p in points), min(p.y for p in points), max(p.x for p in points),
                     max(p.y for p in points)).enlarged(6.0, 6.0) & die

    def draw(path, area, mark_size, wire_width, text_height):
        picture = Picture()
        outline = picture.layer(0xffffff, 0x404040, 1, 1)
        macro_layer = picture.layer(0xe8e8e8, 0x808080, 1, 0)
        free_layer = picture.layer(0xe0c060)
        wire_layer = picture.layer(0x8020c0)
        moved_layer = picture.layer(0x2050d0)
        register_layer = picture.layer(0x20a040)
        used_layer = picture.layer(0xe06000)
        text = picture.layer(0x202020)

        # Only what lies in the area is drawn, so that the legend beside it stays clear.
        picture.box(outline, die & area)
        for name, box in macros.items():
            inside = box & area
            if inside.empty():
                continue
            picture.box(macro_layer, inside)
            label = macro_label(name) or ""
            size = picture.text_shapes(label, db.DPoint(0, 0), text_height * 1.25, True).bbox().to_dtype(picture.layout.dbu)
            if size.width() < inside.width() and size.height() < inside.height():
                picture.text(text, label, inside.center(), text_height * 1.25, vertical=True)

        def mark(layer, place, size):
            if area.contains(place):
                picture.box(layer, db.DBox(place.x, place.y, place.x + size, place.y + size))

        for place in free:
            mark(free_layer, place, mark_size / 2)
        for segments in wires.values():
            for layer, start, end in segments:
                if area.contains(db.DPoint(*start)) and area.contains(db.DPoint(*end)):
                    picture.top.shapes(wire_layer).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], wire_width))
        for name in changed:
            mark(moved_layer, places[name][1], mark_size)
        for name in registers:
            mark(register_layer, places[name][1], mark_size)
        for name in used:
            mark(used_layer, places[name][1], mark_size)

        # LEGEND, right of the area
        legend_left = area.right + area.width() * 0.03
        rows = [(used_layer, f"SPARES USED {len(used)}"), (register_layer, f"SPLIT REGISTERS {len(registers)}"),
                (moved_layer, f"CELLS WITH MOVED PINS {len(changed)}"),
                (wire_layer, f"NETS ROUTED AGAIN {len(routed)}"), (free_layer, f"FREE SPARE CELLS {len(free)}")]
        if area != die:
            rows.append((text, f"WINDOW {area.left:.0f}-{area.right:.0f} X {area.bottom:.0f}-{area.top:.0f} UM"))
        for index, (layer, label) in enumerate(rows):
            top = area.top - text_height * (4.0 + 3.75 * index)
            picture.box(layer, db.DBox(legend_left, top - text_height * 1.25, legend_left + text_height * 1.25, top))
            width = picture.text_shapes(label, db.DPoint(0, 0), text_height, False).bbox().width() * picture.layout.dbu
            picture.text(text, label, db.DPoint(legend_left + text_height * 2 + width / 2, top - text_height * 0.6),
                         text_height)
        picture.check_texts()
        frame = db.DBox(area.left - area.width() * 0.02, area.bottom - area.height() * 0.015,
                        area.right + area.width() * 0.6, area.top + area.height() * 0.015)
        picture.save(path, frame, 900)

    draw(output, die, MARK, WIRE, 2.4)
    zoom = re.sub(r"(\.png)?$", "-zoom.png", output, count=1)
    draw(zoom, window, 0.3, 0.08, 2.4 * window.height() / die.height())
    print(f"{output}, {zoom}: {len(used)} spares used, {len(registers)} registers split, "
          f"{len(changed)} cells with moved pins, {len(routed)} nets routed again, {len(free)} free spare cells; "
          f"window {window.left:.1f} to {window.right:.1f} by {window.bottom:.1f} to {window.top:.1f} um")


if __name__ == "__main__":
    main()
