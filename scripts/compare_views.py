#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

TIME_SCALE = {"1ps": 1.0, "1ns": 1000.0}
INPUT_CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
OUTPUT_ARC = "rising_edge"
TABLE_KINDS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
LIBRARY_GROUPS = {"lu_table_template", "type", "cell"}
CELL_GROUPS = {"pg_pin", "pin", "bus"}


class Fault(Exception):
    pass


# LIBERTY TEXT

TOKEN = re.compile(r'[ \t\r\n]+|\\\r?\n|/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|[{}();:,]|[^ \t\r\n{}();:,"\\/]+|/(?!\*)', re.S)


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            opener = text[position:position + 2]
            if opener == "/*":
                raise Fault(f"{path}:{line}: comment is never closed (file cut off?)")
            if opener[:1] == '"':
                raise Fault(f"{path}:{line}: string is never closed (file cut off?)")
            raise Fault(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        piece = found.group()
        position = found.end()
        if piece[0] == '"':
            yield "string", piece[1:-1].replace("\\\n", "").replace("\\\r\n", ""), line
        elif not piece.isspace() and not piece.startswith("/*") and not piece.startswith("\\"):
            yield ("punct" if piece in "{}();:," else "word"), piece, line
        line += piece.count("\n")


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text, path):
    stream = list(tokens(text, path))
    index = 0
    stack = []

    def where():
        return stream[index][2] if index < len(stream) else stream[-1][2] if stream else 1

    def cut_off():
        opened = ", ".join(f"{group.kind} at line {group.line}" for group in stack) or "none"
        return Fault(f"{path}: file ends inside a statement (open groups: {opened}); the file is cut off")

    def take():
        nonlocal index
        if index >= len(stream):
            raise cut_off()
        token = stream[index]
        index += 1
        return token

    def expect(value):
        kind, found, line = take()
        if kind != "punct" or found != value:
            raise Fault(f"{path}:{line}: expected '{value}', found '{found}'")

    def statement(parent):
        kind, name, line = take()
        if kind != "word":
            raise Fault(f"{path}:{line}: expected a name, found '{name}'")
        _, separator, _ = take()
        if separator == ":":
            kind, value, value_line = take()
            if kind == "punct":
                raise Fault(f"{path}:{value_line}: attribute {name} has no value")
            expect(";")
            parent.attributes[name] = value
            return
        if separator != "(":
            raise Fault(f"{path}:{line}: expected ':' or '(' after {name}, found '{separator}'")
        args = []
        while True:
            kind, value, value_line = take()
            if kind == "punct" and value == ")":
                break
            if kind == "punct" and value == ",":
                continue
            if kind == "punct":
                raise Fault(f"{path}:{value_line}: unexpected '{value}' in the arguments of {name}")
            args.append(value)
        if index < len(stream) and stream[index][1] == "{":
            take()
            group = Group(name, args, line)
            stack.append(group)
            while True:
                if index >= len(stream):
                    raise cut_off()
                if stream[index][1] == "}":
                    take()
                    break
                statement(group)
            stack.pop()
            parent.groups.append(group)
        else:
            expect(";")
            parent.attributes.setdefault(name, [])
            parent.attributes[name].append(args)

    root = Group("file", [], 1)
    while index < len(stream):
        statement(root)
    if len(root.groups) != 1 or root.groups[0].kind != "library" or root.attributes:
        raise Fault(f"{path}:{where()}: expected exactly one library group and nothing beside it")
    return root.groups[0]


# TABLES

def numbers(text, where):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise Fault(f"{where}: non-numeric entry in {text[:40]!r}")


def table_entries(table, templates, where):
    if len(table.args) != 1:
        raise Fault(f"{where}: table {table.kind} at line {table.line} names no single template")
    name = table.args[0]
    if name == "scalar":
        sizes = []
    else:
        template = templates.get(name)
        if template is None:
            raise Fault(f"{where}: table {table.kind} at line {table.line} uses unknown template {name}")
        sizes = []
        for axis in (1, 2, 3):
            if f"variable_{axis}" not in template.attributes:
                break
            index = table.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}")
            if not index or len(index[-1]) != 1:
                raise Fault(f"{where}: table {table.kind} at line {table.line} has no index_{axis}")
            sizes.append(len(numbers(index[-1][0], where)))
    values = table.attributes.get("values")
    if not values or len(values) != 1:
        raise Fault(f"{where}: table {table.kind} at line {table.line} has no single values attribute")
    rows = [numbers(row, f"{where}, line {table.line}") for row in values[0]]
    if len(sizes) > 2:
        raise Fault(f"{where}: table {table.kind} at line {table.line} has {len(sizes)} axes")
    expected = [sizes[1]] * sizes[0] if len(sizes) == 2 else [sizes[0] if sizes else 1]
    if [len(row) for row in rows] != expected:
        raise Fault(f"{where}: table {table.kind} at line {table.line} has {[len(row) for row in rows]} entries,"
                    f" its indices call for {expected}")
    return [value for row in rows for value in row]


# MODEL

class Arc:
    def __init__(self, related, kind, early, tables):
        self.related = related
        self.kind = kind
        self.early = early
        self.tables = tables

    def key(self):
        return self.related, self.kind, "early" if self.early else ""

    def entries(self, kinds):
        return [value for kind in kinds for value in self.tables.get(kind, [])]


def port_group(pin):
    return re.sub(r"^st\d+_", "stN_", pin.split("[", 1)[0])


def read_model(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Fault(f"cannot read {path}: {error}")
    if not text.strip():
        raise Fault(f"{path} is empty")
    library = parse(text, path)
    if len(library.args) != 1:
        raise Fault(f"{path}: the library group has no single name")

    unit = library.attributes.get("time_unit")
    if unit not in TIME_SCALE:
        raise Fault(f"{path}: time_unit is {unit!r}, only {' or '.join(TIME_SCALE)} is understood")
    scale = TIME_SCALE[unit]
    for group in library.groups:
        if group.kind not in LIBRARY_GROUPS:
            raise Fault(f"{path}:{group.line}: no rule for library group {group.kind}")
    templates = {}
    for template in library.children("lu_table_template"):
        if len(template.args) != 1:
            raise Fault(f"{path}:{template.line}: template without a single name")
        templates[template.args[0]] = template
    cells = library.children("cell")
    if len(cells) != 1 or len(cells[0].args) != 1:
        raise Fault(f"{path}: expected one named cell, found {len(cells)}")
    cell = cells[0]

    pins = {}
    members = []
    for group in cell.groups:
        if group.kind not in CELL_GROUPS:
            raise Fault(f"{path}:{group.line}: no rule for group {group.kind} in cell {cell.args[0]}")
        if not group.args or any(not child.args for child in group.groups if group.kind == "bus"):
            raise Fault(f"{path}:{group.line}: {group.kind} group without a name")
        if group.kind == "pin":
            members.append((group, None))
        elif group.kind == "bus":
            for child in group.groups:
                if child.kind != "pin":
                    raise Fault(f"{path}:{child.line}: no rule for group {child.kind} in bus {group.args[0]}")
                members.append((child, group.attributes.get("direction")))

    for pin, bus_direction in members:
        direction = pin.attributes.get("direction", bus_direction)
        if direction not in ("input", "output", "inout"):
            raise Fault(f"{path}:{pin.line}: pin {' '.join(pin.args)} has direction {direction!r}")
        arcs = []
        for timing in pin.groups:
            where = f"{path}: pin {pin.args[0]}, timing at line {timing.line}"
            if timing.kind != "timing":
                raise Fault(f"{path}:{timing.line}: no rule for group {timing.kind} in pin {pin.args[0]}")
            tables = {}
            for table in timing.groups:
                if table.kind not in TABLE_KINDS or table.kind in tables:
                    raise Fault(f"{where}: unexpected table {table.kind} at line {table.line}")
                tables[table.kind] = [value * scale for value in table_entries(table, templates, where)]
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            if not tables:
                raise Fault(f"{where}: {kind} arc has no tables")
            arcs.append(Arc(related, kind, "sdf_cond" in timing.attributes, tables))
        for name in pin.args:
            if name in pins:
                raise Fault(f"{path}:{pin.line}: pin {name} is defined twice")
            pins[name] = (direction, arcs)
    if not pins:
        raise Fault(f"{path}: cell {cell.args[0]} has no pins")
    return {"library": library.args[0], "cell": cell.args[0], "unit": unit, "pins": pins}


# FIGURES

def group_figures(model):
    """{(group, clock, check): (worst, pins)}, and the arcs outside the group figures."""
    figures = {}
    others = {}

    def note(key, value, pin, worst):
        if key in figures:
            value = worst(value, figures[key][0])
            figures[key] = (value, figures[key][1] | {pin})
        else:
            figures[key] = (value, {pin})

    for pin, (direction, arcs) in model["pins"].items():
        group = port_group(pin)
        early_arcs = [arc for arc in arcs if arc.kind == OUTPUT_ARC and arc.early]
        for arc in arcs:
            if direction == "input" and arc.kind in INPUT_CHECKS and arc.entries(CONSTRAINT_TABLES):
                note((group, arc.related, INPUT_CHECKS[arc.kind]), max(arc.entries(CONSTRAINT_TABLES)), pin, max)
            elif direction == "output" and arc.kind == OUTPUT_ARC and arc.entries(DELAY_TABLES):
                entries = arc.entries(DELAY_TABLES)
                if not arc.early:
                    note((group, arc.related, "late"), max(entries), pin, max)
                # A model without early arcs carries both ends in the one arc.
                if arc.early or not early_arcs:
                    note((group, arc.related, "early"), min(entries), pin, min)
            else:
                entries = [value for values in arc.tables.values() for value in values]
                worst = min if arc.kind == "min_clock_tree_path" else max
                key = (pin,) + arc.key()
                others[key] = worst([worst(entries)] + ([others[key]] if key in others else []))
    return figures, others


# REPORT

def layout(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header, ["-" * width for width in widths]] + rows:
        cells = [str(cell).rjust(width) if position >= 3 else str(cell).ljust(width)
                 for position, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def value_text(value):
    return "-" if value is None else f"{value:.1f}"


def change_text(earlier, later):
    return "-" if earlier is None or later is None else f"{later - earlier:+.1f}"


def compare(earlier_path, later_path, corner):
    earlier = read_model(earlier_path)
    later = read_model(later_path)
    for model, path in ((earlier, earlier_path), (later, later_path)):
        if corner and not model["library"].endswith(f"_{corner}"):
            raise Fault(f"{path}: library {model['library']} is not of corner {corner}")
    if earlier["library"] != later["library"] or earlier["cell"] != later["cell"]:
        raise Fault(f"the models differ in library or cell: {earlier['library']}/{earlier['cell']} against"
                    f" {later['library']}/{later['cell']}")
    corner = corner or earlier["library"].rsplit("_", 1)[-1]

    lines = [f"Port timing of cell {earlier['cell']}, corner {corner}, in ps",
             f"  earlier: {earlier_path} (time_unit {earlier['unit']})",
             f"  later:   {later_path} (time_unit {later['unit']})", ""]

    # PORT GROUPS
    earlier_figures, earlier_others = group_figures(earlier)
    later_figures, later_others = group_figures(later)
    order = {"setup": 0, "hold": 1, "late": 2, "early": 3}
    rows = []
    for key in sorted(set(earlier_figures) | set(later_figures), key=lambda key: (key[0], key[1], order[key[2]])):
        group, clock, check = key
        before, before_pins = earlier_figures.get(key, (None, set()))
        after, after_pins = later_figures.get(key, (None, set()))
        pins = str(len(after_pins)) if before_pins == after_pins else f"{len(before_pins)}/{len(after_pins)}"
        rows.append([group, clock, check, pins, value_text(before), value_text(after), change_text(before, after)])
    lines += layout(rows, ["group", "clock", "check", "pins", "earlier", "later", "change"])
    lines += ["", "setup and hold: largest table entry over the pins; late and early: largest and smallest",
              "clock-to-output entry, the early ones from the arcs with an sdf_cond", ""]

    # OTHER ARCS
    rows = []
    for key in sorted(set(earlier_others) | set(later_others)):
        pin, related, kind, early = key
        before = earlier_others.get(key)
        after = later_others.get(key)
        rows.append([pin, related or "-", kind + (" (early)" if early else ""), "", value_text(before),
                     value_text(after), change_text(before, after)])
    if rows:
        lines.append("Arcs outside the port groups (largest entry, smallest for min_clock_tree_path):")
        lines += layout(rows, ["pin", "related", "type", "", "earlier", "later", "change"]) + [""]

    untimed = sorted(name for name, (_, arcs) in later["pins"].items() if not arcs)
    if untimed:
        lines += [f"Pins without arcs in the later model: {' '.join(untimed)}", ""]

    # PINS AND ARCS
    differences = []
    for name in sorted(set(earlier["pins"]) | set(later["pins"])):
        if name not in later["pins"]:
            differences.append(f"pin {name} is only in the earlier model")
            continue
        if name not in earlier["pins"]:
            differences.append(f"pin {name} is only in the later model")
            continue
        (before_direction, before_arcs), (after_direction, after_arcs) = earlier["pins"][name], later["pins"][name]
        if before_direction != after_direction:
            differences.append(f"pin {name} is {before_direction} earlier and {after_direction} later")
        before_keys = Counter(arc.key() for arc in before_arcs)
        after_keys = Counter(arc.key() for arc in after_arcs)
        for side, missing in (("earlier", before_keys - after_keys), ("later", after_keys - before_keys)):
            for related, kind, early in sorted(missing):
                label = f"{kind}{' (early)' if early else ''} from {related or 'no related pin'}"
                differences.append(f"pin {name}: arc {label} only in the {side} model")

    pin_count = len(set(earlier["pins"]) & set(later["pins"]))
    arc_count = sum(len(arcs) for _, arcs in later["pins"].values())
    if differences:
        lines += [f"DIFFERENT {line}" for line in differences]
        lines.append(f"pins or arcs differ: {len(differences)} differences")
    else:
        lines.append(f"same pins and arcs in both models: {pin_count} pins, {arc_count} arcs")
    return lines, bool(differences)


def main():
    parser = argparse.ArgumentParser(description="Port timing of two Liberty models of one block, by port group.")
    parser.add_argument("earlier", metavar="EARLIER.lib")
    parser.add_argument("later", metavar="LATER.lib")
    parser.add_argument("--corner", metavar="NAME", help="corner that both library names must end in")
    parser.add_argument("--out", metavar="FILE", help="also write the report to FILE")
    args = parser.parse_args()

    try:
        lines, differ = compare(args.earlier, args.later, args.corner)
    except Fault as fault:
        print(f"compare_views: error: {fault}", file=sys.stderr)
        sys.exit(1)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        try:
            with open(args.out, "w") as handle:
                handle.write(text)
        except OSError as error:
            print(f"compare_views: error: cannot write {args.out}: {error}", file=sys.stderr)
            sys.exit(1)
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
