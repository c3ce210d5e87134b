#!/usr/bin/env python3
"""Finds the fan-in cones of the changed registers in a resynthesized netlist and writes them as Tcl data."""
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(.*?);", re.S | re.M)

# Cells that synthesis names itself; every other cell keeps its name in the layout.
GENERATED = re.compile(r"^_\d+_$")
BUFFER = re.compile(r"^(BUF|HB)\w*x\d")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


class Failure(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def output_pin(master, pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out") or pin.startswith("dout")


def sequential(master, pins):
    return "CLK" in pins or "clk" in pins or master.startswith("fake")


def read_modules(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    modules = {}
    for name, _, body in MODULE.findall(text):
        ports = {}
        for direction, width, names in DECLARATION.findall(body):
            bits = [None]
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                bits = range(min(high, low), max(high, low) + 1)
            for port in (plain(item) for item in names.split(",")):
                for bit in bits:
                    ports[port if bit is None else f"{port}[{bit}]"] = direction
        cells = []
        for master, instance, connections in CELL.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: plain(net) for pin, net in PIN.findall(connections) if net.strip()}
            cells.append((master, plain(instance), pins))
        modules[plain(name)] = (ports, cells)
    if not modules:
        raise Failure(f"{path} holds no module")
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist of the changed RTL")
    parser.add_argument("registers", help="file of instance patterns of the changed registers, one a line")
    parser.add_argument("--top", default="dpc")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        raise Failure(f"{args.netlist} has no module {args.top}")
    ports, cells = modules[args.top]

    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]

    # Only * is a wildcard, since register names hold brackets. The cell tag after $ is not part of the name.
    def matches(instance, pattern):
        regex = ".*".join(re.escape(part) for part in pattern.split("*"))
        return re.fullmatch(regex, instance.split("$")[0]) is not None
    if not patterns:
        raise Failure(f"{args.registers} names no register")

    # DRIVERS OF THE TOP MODULE
    driver = {}
    for master, instance, pins in cells:
        for pin, net in pins.items():
            if master in modules:
                outputs = [port for port, direction in modules[master][0].items() if direction == "output"]
                is_output = pin in outputs or any(port.startswith(pin + "[") for port in outputs)
            else:
                is_output = output_pin(master, pin)
            if is_output:
                if net in driver:
                    raise Failure(f"net {net} has two drivers")
                driver[net] = (master, instance, pin, pins)

    # LEAVES AND CONES
    leaves = {}
    copied = {}
    aliases = {}
    targets = []
    matched = set()

    def leaf_of(net):
        if ports.get(net) == "input":
            return ("port", net)
        if net not in driver:
            raise Failure(f"net {net} has no driver")
        master, instance, pin, pins = driver[net]
        if master in modules:
            # Inside a kept module the layout names its cells module/cell.
            sub_ports, sub_cells = modules[master]
            inner = next((c for c in sub_cells if any(p in OUTPUT_PINS and n == pin for p, n in c[2].items())), None)
            if inner is None:
                raise Failure(f"output {pin} of {instance} ({master}) is not driven by a cell of its module")
            return ("pin", f"{instance}/{inner[1]}", next(p for p, n in inner[2].items() if n == pin and p in OUTPUT_PINS))
        if sequential(master, pins) or not GENERATED.match(instance):
            return ("pin", instance, pin)
        return None

    def visit(net):
        if net in leaves or net in copied or net in aliases:
            return
        leaf = leaf_of(net)
        if leaf is not None:
            leaves[net] = leaf
            return
        master, instance, pin, pins = driver[net]
        if BUFFER.match(master):
            # Buffers of synthesis are not copied; the layout buffers the new nets for their own loads.
            source = pins["A"]
            visit(source)
            aliases[net] = source
            return
        copied[net] = (master, instance, pins)
        for input_pin, input_net in pins.items():
            if not output_pin(master, input_pin):
                visit(input_net)

    for master, instance, pins in cells:
        if not sequential(master, pins) or "D" not in pins:
            continue
        if any(matches(instance, pattern) for pattern in patterns):
            matched.update(pattern for pattern in patterns if matches(instance, pattern))
            visit(pins["D"])
            targets.append((instance, "D", pins["D"]))
    unmatched = [pattern for pattern in patterns if pattern not in matched]
    if unmatched:
        raise Failure(f"no register of {args.netlist} matches {', '.join(unmatched)}")

    # TCL DATA
    names = {}
    for index, net in enumerate(sorted(copied)):
        names[net] = f"{args.prefix}_net_{index}"

    def reference(net):
        while net in aliases:
            net = aliases[net]
        if net in leaves:
            return "{" + " ".join(leaves[net]) + "}"
        return "{net " + names[net] + "}"

    gates = sorted({(master, instance, tuple(sorted(pins.items()))) for master, instance, pins in copied.values()},
                   key=lambda gate: gate[1])
    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/eco_cone.py from {args.netlist} and {args.registers}\n")
        out.write(f"# {len(gates)} cells in the cones of {len(targets)} registers, {len(leaves)} leaf nets\n")
        out.write("set eco_cells {\n")
        for index, (master, instance, pins) in enumerate(gates):
            connections = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in pins)
            out.write(f"    {{{args.prefix}_cell_{index} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_targets {\n")
        for instance, pin, net in sorted(targets):
            out.write(f"    {{{{{instance}}} {pin} {reference(net)}}}\n")
        out.write("}\n")
    print(f"ECO cone: {len(gates)} cells, {len(targets)} registers, {len(leaves)} leaf nets")
    for net, leaf in sorted(leaves.items()):
        print("ECO leaf", net, " ".join(leaf))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"eco_cone: {failure}")
