#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
DEFAULT_LEFS = [os.path.join(KIT_LEF, name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_256x34.lef",
)]

CLOCK_PORTS = ("clk", "ring_clk")
SCAN_ENABLE_PORT = "scan_en"

PHYSICAL = re.compile(r"^(TAP|PHY_EDGE|FILLER|DECAP)")
REGISTER = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
HOLD = re.compile(r"^hold\d+$")
TREE_BUILDER = re.compile(r"^(clkbuf_|clkload|clock_)")

STANDARD_CLASSES = (
    "synthesized cells kept",
    "cones rebuilt by setup repair",
    "setup buffers",
    "design-rule buffers",
    "hold buffers",
    "clock tree buffers and inverters",
    "clock gates",
    "port buffers",
    "scan_en tree",
    "tie cells",
    "other",
)
END_KINDS = ("scan input (SI)", "register D or other pin", "SRAM input", "output port", "other")
SOURCE_KINDS = ("input port", "register output", "SRAM output", "other logic", "undriven")


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def base_name(name):
    return name.rsplit("/", 1)[-1]


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        with open_text(path) as handle:
            macro = None
            pin = None
            skip_block = None
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if skip_block:
                    if words[0] == "END" and words[1:2] == [skip_block]:
                        skip_block = None
                    continue
                if macro is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        skip_block = "PROPERTYDEFINITIONS"
                    elif words[0] == "MACRO":
                        if len(words) != 2:
                            raise Failure(f"{path}:{number}: cannot parse MACRO line")
                        macro = {"name": words[1], "size": None, "class": None, "pins": {}}
                        masters[words[1]] = macro
                    continue
                if words[0] == "END" and words[1:] == [macro["name"]]:
                    macro = None
                    pin = None
                elif pin is None and words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = None
                elif pin is not None:
                    if words[0] == "DIRECTION":
                        macro["pins"][pin] = words[1]
                    elif words[0] == "END" and words[1:] == [pin]:
                        pin = None
                elif words[0] == "CLASS":
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    found = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                    if not found:
                        raise Failure(f"{path}:{number}: cannot parse SIZE line")
                    macro["size"] = float(found.group(1)) * float(found.group(2))
            if macro is not None:
                raise Failure(f"{path}: MACRO {macro['name']} has no END")
    return masters


# VERILOG

def read_netlist(path, top):
    modules = {}
    module = None
    in_header = False
    in_instance = False
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    for number, line in enumerate(text.split("\n"), 1):
        line = line.split("//", 1)[0].strip()
        if not line:
            continue
        if in_header:
            in_header = not line.endswith(";")
            continue
        if module is None:
            found = re.match(r"module\s+(\S+?)\s*(\(|;)", line)
            if not found:
                raise Failure(f"{path}:{number}: cannot parse line outside a module")
            module = modules.setdefault(found.group(1), [])
            in_header = not line.endswith(";")
            continue
        if in_instance:
            if line == ");":
                in_instance = False
            elif not re.match(r"\.[\w$]+\s*\(.*\)\s*,?$", line):
                raise Failure(f"{path}:{number}: cannot parse pin connection")
            continue
        if line == "endmodule":
            module = None
            continue
        if re.match(r"(input|output|inout|wire|reg|assign|supply0|supply1|tri)\b", line):
            if not line.endswith(";"):
                raise Failure(f"{path}:{number}: declaration spans lines")
            continue
        found = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)$", line)
        if not found:
            raise Failure(f"{path}:{number}: cannot parse line")
        module.append((found.group(1), found.group(2).lstrip("\\")))
        rest = found.group(3).strip()
        in_instance = rest != ");"
    if module is not None:
        raise Failure(f"{path}: module without endmodule")
    if top not in modules:
        raise Failure(f"{path}: no module {top}")

    names = set()
    pending = [("", top)]
    while pending:
        prefix, name = pending.pop()
        for master, instance in modules[name]:
            if master in modules:
                pending.append((f"{prefix}{instance}/", master))
            else:
                names.add(prefix + instance)
    if not names:
        raise Failure(f"{path}: no cells under {top}")
    return names


# DEF

def read_def(path):
    design = None
    components = {}
    ports = {}
    nets = {}
    declared = {}
    finished = set()
    section = None
    statement = []
    connecting = False
    net = None

    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                word = stripped.split(" ", 1)[0]
                if word == "DESIGN":
                    design = stripped.split()[1]
                elif word in ("COMPONENTS", "PINS", "NETS"):
                    found = re.match(r"\w+\s+(\d+)\s*;$", stripped)
                    if not found:
                        raise Failure(f"{path}:{number}: cannot parse {word} header")
                    section = word
                    declared[word] = int(found.group(1))
                continue
            if not stripped:
                continue
            if stripped == "END " + section:
                if statement or net is not None:
                    raise Failure(f"{path}:{number}: {section} ends inside a statement")
                finished.add(section)
                section = None
                continue

            # Routing in a NETS statement is skipped line by line, because a routed DEF holds millions of such lines.
            if section == "NETS":
                ends = stripped.endswith(";")
                if net is None:
                    found = re.match(r"-\s+(\S+)(.*)$", stripped)
                    if not found:
                        raise Failure(f"{path}:{number}: cannot parse NETS line")
                    net = unescape(found.group(1))
                    if net in nets:
                        raise Failure(f"{path}:{number}: net {net} listed twice")
                    nets[net] = []
                    connecting = True
                    stripped = found.group(2)
                if connecting:
                    parts = re.split(r"(?:^|\s)[+;](?:\s|$)", stripped, maxsplit=1)
                    pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0])
                    if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", parts[0]).strip():
                        raise Failure(f"{path}:{number}: cannot parse connections of net {net}")
                    for instance, pin in pairs:
                        if instance == "*":
                            raise Failure(f"{path}:{number}: wildcard connection on net {net}")
                        nets[net].append((unescape(instance), unescape(pin)))
                    if len(parts) > 1:
                        connecting = False
                if ends:
                    net = None
                continue

            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                found = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", text)
                status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b", text)
                if not found:
                    raise Failure(f"{path}:{number}: cannot parse COMPONENTS statement")
                name = unescape(found.group(1))
                if name in components:
                    raise Failure(f"{path}:{number}: component {name} listed twice")
                components[name] = (found.group(2), status.group(1) if status else "UNPLACED")
            else:
                found = re.match(r"-\s+(\S+)\s", text)
                net_name = re.search(r"\+\s+NET\s+(\S+)", text)
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
                if not (found and net_name and direction):
                    raise Failure(f"{path}:{number}: cannot parse PINS statement")
                ports[unescape(found.group(1))] = (unescape(net_name.group(1)), direction.group(1))

    if section is not None:
        raise Failure(f"{path}: file ends inside {section}")
    for required in ("COMPONENTS", "NETS"):
        if required not in finished:
            raise Failure(f"{path}: no {required} section")
    for name, found in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if name in declared and declared[name] != len(found):
            raise Failure(f"{path}: {name} declares {declared[name]} but lists {len(found)}")
    if design is None:
        raise Failure(f"{path}: no DESIGN line")
    return design, components, ports, nets


# CONNECTIVITY

class Layout:
    def __init__(self, components, ports, nets, masters):
        self.components = components
        self.ports = ports
        self.masters = masters
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        for net, connections in nets.items():
            drivers = []
            loads = []
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in ports:
                        raise Failure(f"net {net} names port {pin}, which is not in PINS")
                    direction = ports[pin][1]
                    endpoint = (None, pin)
                    (drivers if direction == "INPUT" else loads).append(endpoint)
                    continue
                if instance not in components:
                    raise Failure(f"net {net} names component {instance}, which is not in COMPONENTS")
                master = components[instance][0]
                direction = masters[master]["pins"].get(pin)
                if direction is None:
                    raise Failure(f"pin {pin} of {master} has no direction in the LEFs")
                self.pins.setdefault(instance, {})[pin] = net
                if direction == "OUTPUT":
                    drivers.append((instance, pin))
                elif direction == "INPUT":
                    loads.append((instance, pin))
                else:
                    raise Failure(f"pin {pin} of {master} is {direction}, which this count does not handle")
            self.drivers[net] = drivers
            self.loads[net] = loads

    def master(self, instance):
        return self.components[instance][0]

    def direction(self, instance, pin):
        return self.masters[self.master(instance)]["pins"][pin]

    def outputs(self, instance):
        return [net for pin, net in self.pins.get(instance, {}).items()
                if self.direction(instance, pin) == "OUTPUT"]

    def inputs(self, instance):
        return [net for pin, net in self.pins.get(instance, {}).items()
                if self.direction(instance, pin) == "INPUT"]

    def is_macro(self, instance):
        master = self.master(instance)
        return self.masters[master]["class"] == "BLOCK" or master.startswith("fake")

    def is_buffer(self, instance):
        return bool(BUFFER.match(self.master(instance))) and len(self.inputs(instance)) == 1

    def port_net(self, port):
        if port not in self.ports:
            raise Failure(f"no port {port} in PINS")
        return self.ports[port][0]

    def reach(self, port, passes):
        cells = set()
        seen = set()
        pending = [self.port_net(port)]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance is None or instance in cells or not passes(instance, pin):
                    continue
                cells.add(instance)
                pending.extend(self.outputs(instance))
        return cells, seen


# CLASSES

def classify(layout, synthesized):
    clock_cells = set()
    clock_nets = set()
    for port in CLOCK_PORTS:
        cells, nets = layout.reach(
            port, lambda instance, pin: (GATE.match(layout.master(instance)) and pin == "CLK")
            or layout.is_buffer(instance))
        clock_cells |= cells
        clock_nets |= nets
    scan_cells, _ = layout.reach(SCAN_ENABLE_PORT, lambda instance, pin: layout.is_buffer(instance))

    classes = {}
    macros = []
    physical = []
    notes = []
    for instance, (master, status) in layout.components.items():
        name = base_name(instance)
        if layout.is_macro(instance):
            macros.append(instance)
            continue
        if PHYSICAL.match(master) or PHYSICAL.match(name):
            physical.append(instance)
            continue
        if status not in ("PLACED", "FIXED"):
            raise Failure(f"standard cell {instance} is {status}")
        if instance in clock_cells:
            kind = "clock gates" if GATE.match(master) else "clock tree buffers and inverters"
        elif TREE_BUILDER.match(name):
            kind = "clock tree buffers and inverters"
            notes.append(f"{instance} has a clock tree name but no clock port reaches it")
        elif instance in scan_cells or name.startswith("scan_enable_buffer_"):
            kind = "scan_en tree"
            if instance not in scan_cells:
                notes.append(f"{instance} has a scan_en buffer name but port {SCAN_ENABLE_PORT} does not reach it")
        elif TIE.match(master):
            kind = "tie cells"
        elif HOLD.match(name):
            kind = "hold buffers"
        elif re.match(r"remap\d+$", name):
            kind = "cones rebuilt by setup repair"
        elif re.match(r"rebuffer\d+$", name):
            kind = "setup buffers"
        elif re.match(r"load_slew\d+$", name):
            kind = "design-rule buffers"
        elif re.match(r"(input|output)\d+$", name):
            kind = "port buffers"
        elif instance in synthesized:
            kind = "synthesized cells kept"
        else:
            kind = "other"
        classes.setdefault(kind, []).append(instance)

    # Clock net loads that are neither sinks nor tree cells
    for net in clock_nets:
        for instance, pin in layout.loads.get(net, []):
            if instance is None or instance in clock_cells or layout.is_macro(instance):
                continue
            if not REGISTER.match(layout.master(instance)):
                notes.append(f"clock net {net} drives logic pin {instance}/{pin} ({layout.master(instance)})")
    return classes, macros, physical, notes


# HOLD CHAINS

def end_kind(layout, instance, pin):
    if instance is None:
        return "output port", pin
    master = layout.master(instance)
    if layout.is_macro(instance):
        return "SRAM input", pin.split("[", 1)[0]
    if REGISTER.match(master):
        if pin == "SI" and master.startswith("SDFH"):
            return "scan input (SI)", pin
        return "register D or other pin", pin
    return "other", master.split("_ASAP7", 1)[0]


def source_kind(layout, net, hold):
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = layout.drivers.get(net, [])
        if not drivers:
            return "undriven", net
        instance, pin = drivers[0]
        if instance is None:
            return "input port", port_group(pin)
        if layout.is_macro(instance):
            return "SRAM output", pin.split("[", 1)[0]
        master = layout.master(instance)
        if REGISTER.match(master):
            return "register output", pin
        if instance in hold or layout.is_buffer(instance):
            net = layout.inputs(instance)[0]
            continue
        return "other logic", master.split("_ASAP7", 1)[0]
    return "other logic", "loop"


def port_group(port):
    return re.sub(r"\d+", "N", port.split("[", 1)[0])


def trace_ends(layout, head, hold):
    ends = []
    seen = set()
    pending = layout.outputs(head)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.loads.get(net, []):
            if instance is not None and (instance in hold or layout.is_buffer(instance)):
                pending.extend(layout.outputs(instance))
            else:
                ends.append((instance, pin))
    return ends


def hold_chains(layout, hold):
    chains = []
    for head in sorted(hold):
        inputs = layout.inputs(head)
        if len(inputs) != 1:
            raise Failure(f"hold cell {head} has {len(inputs)} connected inputs")
        drivers = layout.drivers.get(inputs[0], [])
        if any(instance in hold for instance, _ in drivers):
            continue
        cells = set()
        pending = [head]
        while pending:
            cell = pending.pop()
            if cell in cells:
                continue
            cells.add(cell)
            for net in layout.outputs(cell):
                pending.extend(instance for instance, _ in layout.loads.get(net, []) if instance in hold)
        ends = trace_ends(layout, head, hold)
        kinds = sorted({end_kind(layout, instance, pin) for instance, pin in ends})
        chains.append((cells, source_kind(layout, inputs[0], hold), kinds))
    covered = set().union(*(cells for cells, _, _ in chains)) if chains else set()
    if covered != hold:
        raise Failure(f"{len(hold - covered)} hold cells belong to no chain (a loop of hold cells)")
    return chains


def chain_end(kinds):
    names = sorted({kind for kind, _ in kinds}, key=END_KINDS.index)
    if not names:
        return "no load"
    if len(names) == 1:
        return names[0]
    return "several: " + " + ".join(names)


def chain_tables(chains):
    def add(table, key, cells):
        count = table.setdefault(key, [0, 0])
        count[0] += 1
        count[1] += len(cells)

    by_end = {}
    sram = {}
    registers = {}
    others = {}
    inputs = {}
    for cells, (source, source_detail), kinds in chains:
        add(by_end, (source, chain_end(kinds)), cells)
        if source == "input port":
            add(inputs, (source_detail, chain_end(kinds)), cells)
        for kind, detail in sorted(set(kinds)):
            if kind == "SRAM input":
                add(sram, (detail, source), cells)
            elif kind == "register D or other pin":
                add(registers, (detail, source), cells)
            elif kind == "other":
                add(others, (detail, source), cells)
    return by_end, sram, inputs, registers, others


# OUTPUT

def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    for row in [header] + rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        print("  " + "  ".join(cells))
    print()


def read_power(path):
    power = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise Failure(f"{path}: unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise Failure(f"{path}:{number}: cannot parse the line")
                try:
                    power[fields[0]] = [float(value) for value in fields[2:]]
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot parse the figures")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    return power


def power_rows(power, path, classes, macros, physical, components):
    """Sums the power of each instance of sign-off's instances.tsv over the classes of the layout."""
    groups = []
    for kind in STANDARD_CLASSES:
        instances = classes.get(kind, [])
        if kind == "synthesized cells kept":
            registers = [instance for instance in instances if REGISTER.match(components[instance][0])]
            chosen = set(registers)
            groups.append(("  of them registers", registers))
            groups.append(("  of them other cells", [instance for instance in instances if instance not in chosen]))
        else:
            groups.append((kind, instances))
    groups += [("SRAM macros", macros), ("taps, edge cells and fillers", physical)]
    known = {instance for _, instances in groups for instance in instances}
    unknown = sorted(set(power) - known)
    if unknown:
        raise Failure(f"{path} has {len(unknown)} instances that the layout lacks, such as {unknown[0]}")
    missing = sorted(instance for instance in known if instance not in power)
    if missing:
        raise Failure(f"{path} lacks {len(missing)} instances of the layout, such as {missing[0]}")
    rows = []
    totals = [0.0] * 4
    for kind, instances in groups:
        sums = [sum(power[instance][index] for instance in instances) * 1e3 for index in range(4)]
        totals = [total + value for total, value in zip(totals, sums)]
        rows.append([kind, len(instances)] + [f"{value:.3f}" for value in sums])
    rows.append(["all instances", len(known)] + [f"{value:.3f}" for value in totals])
    return rows


def flavour_rows(power, standard, components, area):
    flavours = {}
    for instance in standard:
        flavour = re.search(r"_ASAP7_75t_([A-Z]+)$", components[instance][0])
        if not flavour:
            raise Failure(f"no threshold voltage in the name of {components[instance][0]} ({instance})")
        flavours.setdefault(flavour.group(1), []).append(instance)
    rows = []
    for flavour in sorted(flavours):
        instances = flavours[flavour]
        sums = [sum(power[instance][index] for instance in instances) * 1e3 for index in range(4)]
        rows.append([{"L": "LVT", "SL": "SLVT", "R": "RVT"}.get(flavour, flavour), len(instances),
                     f"{area(instances):.2f}"] + [f"{value:.3f}" for value in sums])
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="Placed cells of a layout DEF by class, and hold buffers by the ends of their chains.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("netlist", metavar="NETLIST", help="synthesized Verilog netlist")
    parser.add_argument("--lef", action="append", metavar="LEF",
                        help="LEF with cell sizes and pin directions (repeat; default: the kit's ASAP7 LEFs)")
    parser.add_argument("--csv", metavar="FILE", help="also write both tables to FILE")
    parser.add_argument("--power", metavar="TSV",
                        help="sign-off's power/instances.tsv of the same layout: power by class as well")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef or DEFAULT_LEFS)
    design, components, ports, nets = read_def(arguments.def_file)
    synthesized = read_netlist(arguments.netlist, design)

    missing = sorted({master for master, _ in components.values()
                      if master not in masters or masters[master]["size"] is None})
    if missing:
        raise Failure(f"no LEF size for {len(missing)} masters: {' '.join(missing[:5])}")

    layout = Layout(components, ports, nets, masters)
    classes, macros, physical, notes = classify(layout, synthesized)

    def area(instances):
        return sum(masters[components[instance][0]]["size"] for instance in instances)

    def in_netlist(instances):
        return sum(1 for instance in instances if instance in synthesized)

    # Cells by class
    hold = set(classes.get("hold buffers", []))
    chains = hold_chains(layout, hold)
    ends = {}
    for cells, _, kinds in chains:
        for cell in cells:
            ends[cell] = chain_end(kinds).split(":")[0]

    header = ["class", "cells", "area um2", "in netlist"]
    class_rows = []
    for kind in STANDARD_CLASSES:
        instances = classes.get(kind, [])
        class_rows.append([kind, len(instances), f"{area(instances):.2f}", in_netlist(instances)])
        if kind == "hold buffers":
            for end in END_KINDS + ("several", "no load"):
                members = [cell for cell in instances if ends[cell] == end]
                if members or end in END_KINDS:
                    class_rows.append([f"  ending on {end}" + (" kinds" if end == "several" else ""), len(members), f"{area(members):.2f}",
                                       in_netlist(members)])
    standard = [instance for instances in classes.values() for instance in instances]
    apart = set(macros) | set(physical)
    placed = sum(1 for instance, (master, status) in components.items()
                 if status in ("PLACED", "FIXED") and instance not in apart)
    if placed != len(standard):
        raise Failure(f"classes hold {len(standard)} cells but the layout places {placed} standard cells")
    class_rows.append(["standard cells", len(standard), f"{area(standard):.2f}", in_netlist(standard)])
    class_rows.append(["SRAM macros", len(macros), f"{area(macros):.2f}", in_netlist(macros)])
    class_rows.append(["taps, edge cells and fillers", len(physical), f"{area(physical):.2f}",
                       in_netlist(physical)])

    print(f"{arguments.def_file}: design {design}, {len(components)} components, {len(nets)} nets")
    print(f"synthesized netlist cells present in the layout: "
          f"{sum(1 for name in synthesized if name in components)} of {len(synthesized)}")
    print()
    print_table("Cells by class", header, class_rows)
    print(f"placed standard cells {len(standard)}")
    print()
    others = sorted(classes.get("other", []))
    if others:
        print(f"other: {len(others)} cells, first {min(len(others), 10)}: " + " ".join(others[:10]))
        print()

    if arguments.power:
        power = read_power(arguments.power)
        print_table("Power by class, mW", ["class", "cells", "internal", "switching", "leakage", "total"],
                    power_rows(power, arguments.power, classes, macros, physical, components))
        print_table("Standard cells by threshold voltage, power in mW",
                    ["flavour", "cells", "area um2", "internal", "switching", "leakage", "total"],
                    flavour_rows(power, standard, components, area))

    # Hold chains by source and end
    by_end, sram, inputs, registers, other_loads = chain_tables(chains)
    chain_header = ["source", "end", "chains", "cells"]
    tables = [("Hold buffers by end", chain_header, [
        [source, end, count[0], count[1]] for (source, end), count in sorted(
            by_end.items(), key=lambda item: (SOURCE_KINDS.index(item[0][0]), item[0][1]))]
        + [["all", "", len(chains), sum(len(cells) for cells, _, _ in chains)]])]
    for title, columns, table in (
            ("Hold chains to SRAM inputs by pin bus", ["pin bus", "source"], sram),
            ("Hold chains from input ports by port group", ["port group", "end"], inputs),
            ("Hold chains to register pins by pin", ["pin", "source"], registers),
            ("Hold chains to other loads by cell", ["cell", "source"], other_loads)):
        if table:
            tables.append((title, columns + ["chains", "cells"],
                           [[name, other, count[0], count[1]] for (name, other), count in sorted(table.items())]))
    for title, columns, rows in tables:
        print_table(title, columns, rows)
    print("Sources and ends are followed through buffers and inverters, hold cells of other chains included.")
    print("A chain that ends on several pin buses, pins or cells is counted under each of them.")
    print()

    if notes:
        print(f"notes ({len(notes)}):")
        for note in notes[:20]:
            print("  " + note)
        if len(notes) > 20:
            print(f"  and {len(notes) - 20} more")

    if arguments.csv:
        try:
            with open(arguments.csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["table"] + header)
                for row in class_rows:
                    writer.writerow(["Cells by class"] + [str(value).strip() for value in row])
                for title, columns, rows in tables:
                    writer.writerow(["table"] + columns)
                    for row in rows:
                        writer.writerow([title] + row)
        except OSError as error:
            raise Failure(f"cannot write {arguments.csv}: {error.strerror}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        sys.exit(f"cell_classes: {error}")
