#!/usr/bin/env python3
"""Maps a metal-only change onto the free spare cells of a routed netlist and writes it as Tcl data.

The rules file names registers, gates of the spare kit over them, and splits. A split register's output net keeps
the loads whose forward cone reaches only the rules' ends, and is driven by the named gate from then on; the
register drives a new net that takes every other load, found past buffers and inverters. A load behind an
inverter gets the register's value through a spare inverter of its own. Spares are taken nearest first to the
centre of the rules' registers.
"""
import argparse
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_cone import Failure, OUTPUT_PINS, read_modules, sequential  # noqa: E402
from eco_rewire import Netlist, matches  # noqa: E402

# Buffers and inverters of every drive, the hold buffers (HB*xp67) and the small inverters included
FOLLOWED = re.compile(r"^(BUF|HB|INV)\w*x")

KIT = {
    "inv": ("INVx2_ASAP7_75t_L", ["A"]),
    "buf": ("BUFx4_ASAP7_75t_L", ["A"]),
    "nand2": ("NAND2x1_ASAP7_75t_L", ["A", "B"]),
    "nor2": ("NOR2x1_ASAP7_75t_L", ["A", "B"]),
    "aoi21": ("AOI21x1_ASAP7_75t_L", ["A1", "A2", "B"]),
    "oai21": ("OAI21x1_ASAP7_75t_L", ["A1", "A2", "B"]),
    "aoi22": ("AOI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
    "oai22": ("OAI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
    "xor2": ("XOR2x1_ASAP7_75t_L", ["A", "B"]),
}
SPARE = re.compile(r"^spare_(\d+)_[a-z]+_\d+$")
TIE_NET = re.compile(r"^spare_(\d+)_low_\d+$")
CONTROL_PINS = {"SI", "SE", "CLK"}


def read_rules(path):
    rules = {"ends": [], "registers": {}, "gates": [], "splits": []}
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "ends" and len(words) == 2:
            rules["ends"].append(words[1])
        elif words[0] == "register" and len(words) == 4:
            rules["registers"][words[1]] = (words[2], words[3])
        elif words[0] == "gate" and len(words) >= 4:
            kind = words[2]
            if kind not in KIT:
                raise Failure(f"{where}: no spare kind {kind}")
            if len(words) - 3 != len(KIT[kind][1]):
                raise Failure(f"{where}: {kind} takes {len(KIT[kind][1])} inputs")
            rules["gates"].append((words[1], kind, words[3:]))
        elif words[0] == "split" and len(words) == 3:
            rules["splits"].append((words[1], words[2]))
        else:
            raise Failure(f"{where}: can't read '{line.strip()}'")
    if not rules["ends"] or not rules["splits"]:
        raise Failure(f"{path} needs ends and at least one split")
    return rules


def read_places(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise Failure(f"{path} has no COMPONENTS section")
    for found in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end], re.M):
        places[found.group(1).replace("\\", "")] = (int(found.group(2)) / units, int(found.group(3)) / units)
    return places


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist of the layout that the change starts from")
    parser.add_argument("def_file", help="its DEF, for the places of the spares")
    parser.add_argument("rules")
    parser.add_argument("--top", default="dpc")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rules = read_rules(args.rules)
    netlist = Netlist(args.netlist, args.top)
    places = read_places(args.def_file)

    # REGISTERS
    registers = {}
    for name, (instance, pin) in rules["registers"].items():
        cell, found_pin, net = netlist.register(instance)
        if found_pin != pin:
            raise Failure(f"register {instance} drives {found_pin}, not {pin}")
        registers[name] = (cell, pin, net)

    # LOADS OF EACH SPLIT
    def functional(instance, pin):
        return pin not in CONTROL_PINS and any(matches(instance, pattern) for pattern in rules["ends"])

    # An output port that a load reaches counts as another end.
    ports = {net for net, direction in read_modules(args.netlist)[args.top][0].items() if direction == "output"}
    port_memo = {}

    def reaches_port(instance):
        if instance not in port_memo:
            port_memo[instance] = False
            master, pins = netlist.cells[instance]
            found = False
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                if net in ports:
                    found = True
                for load, _ in netlist.loads.get(net, []):
                    load_master, load_pins = netlist.cells[load]
                    if not sequential(load_master, load_pins) and reaches_port(load):
                        found = True
            port_memo[instance] = found
        return port_memo[instance]

    def walk(net, inverted, moved, kept):
        for load, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[load]
            if sequential(master, pins):
                ends = {(load, pin)}
            else:
                ends = set(netlist.ends(load))
                if reaches_port(load):
                    ends.add((f"port of {load}", "out"))
            hits = [end for end in ends if functional(*end)]
            if ends and len(hits) == len(ends):
                kept.append((load, pin))
            elif not hits:
                moved.append((load, pin, inverted))
            elif FOLLOWED.match(master):
                output = next(p for p in pins if p in OUTPUT_PINS)
                walk(pins[output], inverted != master.startswith("INV"), moved, kept)
            else:
                raise Failure(f"{load}/{pin} reaches the ends and other ends too (registers or ports); it can't be split")

    gates = list(rules["gates"])
    gate_names = {name for name, _, _ in gates}
    split_nets, moves, raw_nets = {}, [], {}
    for register, driver in rules["splits"]:
        if register not in registers:
            raise Failure(f"split of unknown register {register}")
        if driver not in gate_names:
            raise Failure(f"split {register} names no gate {driver}")
        cell, pin, net = registers[register]
        moved, kept = [], []
        walk(net, False, moved, kept)
        if not kept:
            raise Failure(f"no load of {register} reaches the ends")
        raw_nets[register] = f"{args.prefix}_{register}_raw"
        split_nets[driver] = net
        for load, load_pin, inverted in moved:
            if inverted:
                inverter = f"{register}_raw_inv"
                if inverter not in gate_names:
                    gates.append((inverter, "inv", [register]))
                    gate_names.add(inverter)
                moves.append((load, load_pin, f"{args.prefix}_{inverter}"))
            else:
                moves.append((load, load_pin, raw_nets[register]))
        print(f"ECO split {cell}/{pin}: {len(kept)} loads reach the ends, {len(moved)} move to the register's "
              f"new net ({sum(1 for *_, inverted in moved if inverted)} through an inverter)")
        for load, load_pin, inverted in moved:
            print(f"ECO   moved {load}/{load_pin}{' (inverted)' if inverted else ''}")

    def reference(name):
        if name in registers:
            return raw_nets.get(name, registers[name][2])
        if name in gate_names:
            return split_nets.get(name, f"{args.prefix}_{name}")
        raise Failure(f"unknown signal {name}")

    # SPARES
    free = {}
    for instance, (master, pins) in netlist.cells.items():
        if not SPARE.match(instance):
            continue
        inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        if all(TIE_NET.match(net) for net in inputs) and not outputs:
            free.setdefault(master, []).append(instance)
    anchors = [places[registers[name][0]] for name in registers if registers[name][0] in places]
    if len(anchors) != len(registers):
        raise Failure("a register of the rules has no place in the DEF")
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    for master in free:
        free[master].sort(key=lambda instance: (math.dist(places[instance], centre), instance))

    used = []
    for name, kind, inputs in gates:
        master, pin_names = KIT[kind]
        if not free.get(master):
            raise Failure(f"no free spare {master} left for gate {name}")
        spare = free[master].pop(0)
        connections = [(pin, reference(signal)) for pin, signal in zip(pin_names, inputs)]
        connections.append(("Y", reference(name)))
        used.append((spare, master, name, connections))
        print(f"ECO gate {name} {kind} on {spare} at ({places[spare][0]:.1f}, {places[spare][1]:.1f}), "
              f"{math.dist(places[spare], centre):.1f} um from the registers' centre")

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/eco_spares.py from {args.netlist} and {args.rules}\n")
        out.write(f"# {len(used)} spares, {len(split_nets)} splits, {len(moves)} loads moved\n")
        out.write("set eco_splits {\n")
        for register in raw_nets:
            cell, pin, _ = registers[register]
            out.write(f"    {{{{{cell}}} {pin} {raw_nets[register]}}}\n")
        out.write("}\n")
        out.write("set eco_moves {\n")
        for load, pin, net in moves:
            out.write(f"    {{{{{load}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
        out.write("set eco_spares {\n")
        for spare, master, name, connections in used:
            pins = " ".join(f"{{{pin} {{{net}}}}}" for pin, net in connections)
            out.write(f"    {{{spare} {master} {name} {{{pins}}}}}\n")
        out.write("}\n")
    print(f"ECO spares used {len(used)}, splits {len(split_nets)}, loads moved {len(moves)}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"eco_spares: {failure}")
