#!/usr/bin/env python3
"""Port timing of each corner's timing model against the routed design's own, by port group.

Usage: compare_models.py REPORT --corner NAME MODEL.lib TIMING.txt [--corner ...]
TIMING.txt comes from flow/views_timing.tcl.
"""
import argparse
import bisect
import fnmatch
import re
import sys

# Port groups by direction; every port with a timing arc must fall in exactly one group or in UNTIMED.
INPUT_GROUPS = [
    ("st*_req*", ["st?_req_valid", "st?_req_desc[*]"]),
    ("st*_rel*", ["st?_rel_valid", "st?_rel_desc[*]"]),
    ("port_contain*", ["port_contain[*]"]),
    ("cpl_ready", ["cpl_ready"]),
    ("ring_in*", ["ring_in_valid", "ring_in_frame[*]"]),
    ("scan_in[0-6]", [f"scan_in[{chain}]" for chain in range(7)]),
    ("scan_in[7]", ["scan_in[7]"]),
    ("scan_en", ["scan_en"]),
]
OUTPUT_GROUPS = [
    ("st*_ready", ["st?_req_ready", "st?_rel_ready"]),
    ("st*_grant*", ["st?_grant_*"]),
    ("st*_purge*", ["st?_purge_*"]),
    ("port_block*", ["port_block[*]"]),
    ("cpl_*", ["cpl_valid", "cpl_desc[*]"]),
    ("ring_out*", ["ring_out_valid", "ring_out_frame[*]"]),
    ("scan_out[0-6]", [f"scan_out[{chain}]" for chain in range(7)]),
    ("scan_out[7]", ["scan_out[7]"]),
]
# Bounded only by set_max_delay or held by case analysis, so neither side gives them a port arc to compare.
UNTIMED = ["rst_n", "ring_rst_n", "scan_mode"]

# Checks: for inputs the larger setup and hold are worse, for outputs the later late and the earlier early arrival.
INPUT_CHECKS = ["setup", "hold"]
OUTPUT_CHECKS = ["late", "early"]
WORST = {"setup": max, "hold": max, "late": max, "early": min}


class Fault(Exception):
    pass


# LIBERTY

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            if text[position:].strip():
                raise Fault(f"unreadable Liberty text at offset {position}")
            return
        position = found.end()
        comment, string, joined, punctuation, word = found.groups()
        if comment or joined:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif punctuation:
            yield ("punct", punctuation)
        elif word:
            yield ("word", word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    """Groups, simple attributes (name : value ;) and complex ones (name (values) ;) of a Liberty file."""
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise Fault("Liberty file ends inside a statement")
        token = stream[index]
        index += 1
        if expected and token[1] != expected:
            raise Fault(f"expected '{expected}' in Liberty, found '{token[1]}'")
        return token

    def statement(parent):
        name = take()[1]
        kind, value = take()
        if value == ":":
            parts = []
            while index < len(stream) and stream[index][1] not in (";", "}"):
                parts.append(take()[1])
            if index < len(stream) and stream[index][1] == ";":
                take(";")
            parent.attributes[name] = " ".join(parts)
            return
        if value != "(":
            raise Fault(f"unexpected '{value}' after '{name}' in Liberty")
        args = []
        while stream[index][1] != ")":
            token = take()
            if token[1] != ",":
                args.append(token[1])
            if index >= len(stream):
                raise Fault("Liberty file ends inside an argument list")
        take(")")
        if index < len(stream) and stream[index][1] == "{":
            take("{")
            group = Group(name, args)
            while True:
                if index >= len(stream):
                    raise Fault(f"Liberty group {name} has no closing brace")
                if stream[index][1] == "}":
                    take("}")
                    break
                statement(group)
            parent.groups.append(group)
        else:
            if index < len(stream) and stream[index][1] == ";":
                take(";")
            parent.attributes.setdefault(name, args)

    root = Group("root", [])
    while index < len(stream):
        statement(root)
    return root


def numbers(values):
    return [float(item) for value in values for item in value.replace(",", " ").split()]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        variables = []
        axes = []
        for number in (1, 2):
            axis = group.attributes.get(f"index_{number}")
            if axis is None and template is not None:
                axis = template.attributes.get(f"index_{number}")
            variable = template.attributes.get(f"variable_{number}") if template is not None else None
            if axis is not None:
                axes.append(numbers(axis))
                variables.append(variable)
        self.variables = variables
        self.axes = axes
        values = group.attributes.get("values")
        if values is None:
            raise Fault(f"table {group.kind} has no values")
        if len(axes) == 2:
            self.rows = [numbers([row]) for row in values]
            expected = [len(axes[1])] * len(axes[0])
        else:
            self.rows = [numbers(values)]
            expected = [len(axes[0]) if axes else 1]
        if [len(row) for row in self.rows] != expected:
            raise Fault(f"table {group.kind} does not fit its indices")

    def at(self, point):
        """Value at {variable: value}, linear between and beyond the index points."""
        if not self.axes:
            return self.rows[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.axes) == 1:
            low, high, share = interpolate(self.axes[0], coordinates[0])
            row = self.rows[0]
            return row[low] + share * (row[high] - row[low])
        row_low, row_high, row_share = interpolate(self.axes[0], coordinates[0])
        column_low, column_high, column_share = interpolate(self.axes[1], coordinates[1])

        def along(row):
            values = self.rows[row]
            return values[column_low] + column_share * (values[column_high] - values[column_low])

        return along(row_low) + row_share * (along(row_high) - along(row_low))


def read_model(path, loads):
    """{port: {(clock, check): value}} of the model, and the port directions."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Fault(f"cannot read model {path}: {error}")
    root = parse_liberty(text)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Fault(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    if "estimate" not in library.attributes.get("comment", "").lower():
        raise Fault(f"{path}: the library comment does not mark the figures as estimates")
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    cells = [cell for cell in library.children("cell") if cell.args == ["dpc"]]
    if len(cells) != 1:
        raise Fault(f"{path}: no cell dpc")

    figures = {}
    directions = {}
    pins = cells[0].children("pin")
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")
    for pin in pins:
        name = pin.args[0]
        direction = pin.attributes.get("direction", "")
        directions[name] = direction
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "")
            clock = timing.attributes.get("related_pin", "")
            early = "sdf_cond" in timing.attributes
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                tables = timing.children("rise_constraint") + timing.children("fall_constraint")
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            elif kind == "rising_edge":
                check = "early" if early else "late"
                tables = timing.children("cell_rise") + timing.children("cell_fall")
                if name not in loads:
                    raise Fault(f"no output load for {name} in the timing report")
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": loads[name]}
            else:
                continue
            if not tables:
                raise Fault(f"{path}: {name} has a {kind} arc without tables")
            values = [Table(table, templates).at(point) for table in tables]
            value = (min if check == "early" else max)(values)
            key = (clock, check)
            if key in figures.setdefault(name, {}):
                value = WORST[check](value, figures[name][key])
            figures[name][key] = value
    if not figures:
        raise Fault(f"{path}: the model has no timing arcs")
    return figures, directions


# DESIGN TIMING

LINE = re.compile(r"(\S+) (input|output) (?:(\S+) (setup|hold|late|early)|(load)) (-?\d+(?:\.\d+)?)$")


def read_timing(path, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read timing report {path}: {error}")
    if not lines or lines[0] != f"corner {corner}":
        raise Fault(f"{path}: first line is not 'corner {corner}'")
    if lines[-1] != "end":
        raise Fault(f"{path}: the report is cut short (no closing 'end')")
    figures = {}
    loads = {}
    directions = {}
    for number, line in enumerate(lines[1:-1], start=2):
        found = LINE.match(line)
        if not found:
            raise Fault(f"{path}:{number}: unreadable line: {line}")
        name, direction, clock, check, load, value = found.groups()
        directions[name] = direction
        if load:
            loads[name] = float(value)
        else:
            figures.setdefault(name, {})[(clock, check)] = float(value)
    return figures, loads, directions


# COMPARISON

def group_ports(groups, names, label):
    members = {}
    for group, patterns in groups:
        members[group] = sorted(name for name in names if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))
                                                              for pattern in patterns))
    return members


def compare(corner, model_path, timing_path):
    design, loads, design_directions = read_timing(timing_path, corner)
    model, model_directions = read_model(model_path, loads)
    faults = []
    rows = []
    for direction, groups, checks in (("input", INPUT_GROUPS, INPUT_CHECKS), ("output", OUTPUT_GROUPS, OUTPUT_CHECKS)):
        names = {name for name, kind in model_directions.items() if kind == direction}
        names |= {name for name, kind in design_directions.items() if kind == direction}
        members = group_ports(groups, names, direction)
        grouped = {name for ports in members.values() for name in ports}
        for name in sorted(names - grouped - set(UNTIMED)):
            if model.get(name) or design.get(name):
                faults.append(f"{corner}: {direction} {name} has timing but belongs to no port group")
        for group, ports in members.items():
            if not ports:
                faults.append(f"{corner}: port group {group} has no {direction} in the model or the design")
                continue
            clocks = sorted({clock for name in ports for side in (model, design)
                             for clock, _ in side.get(name, {})})
            if not clocks:
                faults.append(f"{corner}: port group {group} has no timing in the model or the design")
                continue
            for clock in clocks:
                for check in checks:
                    key = (clock, check)
                    model_values = [model[name][key] for name in ports if key in model.get(name, {})]
                    design_values = [design[name][key] for name in ports if key in design.get(name, {})]
                    if not model_values and not design_values:
                        continue
                    if not model_values or not design_values:
                        side = "model" if not model_values else "design"
                        faults.append(f"{corner}: {group} {check} to {clock} is missing in the {side}")
                        continue
                    if len(model_values) != len(design_values):
                        faults.append(f"{corner}: {group} {check} to {clock} covers {len(model_values)} ports in the"
                                      f" model and {len(design_values)} in the design")
                    model_worst = WORST[check](model_values)
                    design_worst = WORST[check](design_values)
                    spread = max(abs(model[name][key] - design[name][key]) for name in ports
                                 if key in model.get(name, {}) and key in design.get(name, {}))
                    rows.append((corner, group, clock, check, len(design_values), model_worst, design_worst,
                                 model_worst - design_worst, spread))
    return rows, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "MODEL", "TIMING"))
    args = parser.parse_args()

    rows = []
    faults = []
    for corner, model_path, timing_path in args.corner:
        try:
            corner_rows, corner_faults = compare(corner, model_path, timing_path)
        except Fault as fault:
            faults.append(f"{corner}: {fault}")
            continue
        rows += corner_rows
        faults += corner_faults

    header = ("corner", "group", "clock", "check", "ports", "model ps", "design ps", "difference ps", "largest port ps")
    lines = ["Timing models against the routed design, per port group. Inputs: setup and hold before and after the",
             "clock edge at the clock pin. Outputs: late and early clock to output. Difference is model minus design;",
             "the last column is the largest difference of one port of the group.", ""]
    widths = [8, 15, 9, 6, 6, 9, 10, 14, 16]
    lines.append("".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    for corner, group, clock, check, ports, model_value, design_value, difference, spread in rows:
        cells = [corner, group, clock, check, str(ports), f"{model_value:.1f}", f"{design_value:.1f}",
                 f"{difference:+.1f}", f"{spread:.1f}"]
        lines.append("".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("model comparison " + ("failed" if faults else "passed"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[-len(faults) - 1:]:
        print(line)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
