import re
import sys

import klayout.db as db

from floorplan_picture import Picture, macro_label, read_die, read_macro_sizes, read_macros

MARK = 1.6   # um, drawn size of one cell
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def read_places(path, unit):
    text = open(path).read()
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"{path} has no COMPONENTS section")
    return {name.replace("\\", ""): (master, db.DPoint(int(x) / unit, int(y) / unit))
            for name, master, x, y in COMPONENT.findall(text[start:end])}


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: eco_picture.py OUT.png START.def ECO.def PREFIX[,PREFIX..] LEF..")
    output, start_def, eco_def, prefixes = sys.argv[1:5]
    prefixes = prefixes.split(",")
    unit, die = read_die(eco_def)
    macros = read_macros(eco_def, unit, read_macro_sizes(sys.argv[5:]))
    before = read_places(start_def, unit)
    after = read_places(eco_def, unit)

    # The cells of each prefix are drawn in a colour of their own.
    added = [{name: place for name, (master, place) in after.items() if name.startswith(prefix)} for prefix in prefixes]
    removed = {name: place for name, (master, place) in before.items()
               if name not in after and not master.startswith(("FILLER", "TAPCELL", "DECAP"))}
    changed = {name: place for name, (master, place) in after.items()
               if name.startswith(("u_contain.trigger[", "u_ring.cross_status["))}
    if not all(added) or not removed or not changed:
        sys.exit(f"nothing to draw: {[len(cells) for cells in added]} added, {len(removed)} removed, "
                 f"{len(changed)} changed registers")

    picture = Picture()
    outline = picture.layer(0xffffff, 0x404040, 1, 1)
    macro_layer = picture.layer(0xe8e8e8, 0x808080, 1, 0)
    removed_layer = picture.layer(0xd03020)
    added_layers = [picture.layer(colour) for colour in (0x2050d0, 0xe08000, 0x8020c0)[:len(prefixes)]]
    if len(added_layers) < len(prefixes):
        sys.exit("at most three prefixes")
    register_layer = picture.layer(0x20a040)
    text = picture.layer(0x202020)

    picture.box(outline, die)
    for name, box in macros.items():
        picture.box(macro_layer, box)
        picture.text(text, macro_label(name) or "", box.center(), 3.0, vertical=True)

    def mark(layer, place, size=MARK):
        picture.box(layer, db.DBox(place.x, place.y, place.x + size, place.y + size))

    for place in removed.values():
        mark(removed_layer, place)
    for layer, cells in zip(added_layers, added):
        for place in cells.values():
            mark(layer, place, 2 * MARK if len(cells) < 10 else MARK)
    for place in changed.values():
        mark(register_layer, place, 2 * MARK)

    # LEGEND
    legend_left = die.right + 5.0
    rows = [(layer, f"ADDED {prefix.strip('_').upper()} {len(cells)}") for layer, prefix, cells in zip(added_layers, prefixes, added)]
    rows += [(removed_layer, f"REMOVED {len(removed)}"), (register_layer, f"CHANGED REGISTERS {len(changed)}")]
    for index, (layer, label) in enumerate(rows):
        top = die.top - 10.0 - 9.0 * index
        picture.box(layer, db.DBox(legend_left, top - 3.0, legend_left + 3.0, top))
        width = picture.text_shapes(label, db.DPoint(0, 0), 2.4, False).bbox().width() * picture.layout.dbu
        picture.text(text, label, db.DPoint(legend_left + 5.0 + width / 2, top - 1.5), 2.4)
    picture.check_texts()

    area = db.DBox(die.left - 3.0, die.bottom - 3.0, die.right + 75.0, die.top + 3.0)
    picture.save(output, area, 900)
    print(f"{output}: {' + '.join(str(len(cells)) for cells in added)} added, {len(removed)} removed, "
          f"{len(changed)} changed registers")


if __name__ == "__main__":
    main()
