#!/usr/bin/env python3
"""Finds, in a routed netlist, the loads of a register's output that reach only given clock-gate enables, and
writes as Tcl data one new gate that forms the register AND a qualifier register, and those loads moved onto it.

Each line of the rules file names the signal register, the qualifier register and a pattern of clock-gate
instances. From the signal register's output, buffers and inverters are followed with their polarity to the
first other gates. A gate whose whole forward cone ends only on ENA pins of matching clock gates is rewired;
every other gate stays. The script fails unless every matching clock gate is reached through rewired gates only.
The data has the form of scripts/eco_cone.py's, so that the same patch stage adds the gate and moves the loads,
and names the register beside which each new gate is placed.
"""
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_cone import Failure, OUTPUT_PINS, output_pin, read_modules, sequential  # noqa: E402

FOLLOWED = re.compile(r"^(BUF|HB|INV)\w*x\d")
ENABLE_PIN = "ENA"

# The new gate for the polarities of the register outputs (True: inverted) and of the loads (True: inverted).
GATES = {
    (True, True, False): "NOR2x2_ASAP7_75t_L",    # ~s, ~q -> s & q
    (True, True, True): "OR2x2_ASAP7_75t_L",      # ~s, ~q -> ~(s & q)
    (False, False, False): "AND2x2_ASAP7_75t_L",  # s, q -> s & q
    (False, False, True): "NAND2x2_ASAP7_75t_L",  # s, q -> ~(s & q)
}


def matches(instance, pattern):
    regex = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(regex, instance.split("$")[0]) is not None


class Netlist:
    def __init__(self, path, top):
        modules = read_modules(path)
        if top not in modules:
            raise Failure(f"{path} has no module {top}")
        _, cells = modules[top]
        self.cells = {instance: (master, pins) for master, instance, pins in cells}
        self.loads = {}
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not output_pin(master, pin):
                    self.loads.setdefault(net, []).append((instance, pin))
        self.memo = {}

    def register(self, name):
        found = [instance for instance, (master, pins) in self.cells.items()
                 if instance.split("$")[0] == name and sequential(master, pins)]
        if len(found) != 1:
            raise Failure(f"{len(found)} registers named {name}, not one")
        master, pins = self.cells[found[0]]
        outputs = [pin for pin in ("Q", "QN") if pins.get(pin)]
        if len(outputs) != 1:
            raise Failure(f"register {found[0]} has {len(outputs)} connected outputs, not one")
        return found[0], outputs[0], pins[outputs[0]]

    def ends(self, instance):
        """The sequential pins that the output of a combinational gate reaches, as (instance, pin)."""
        if instance in self.memo:
            if self.memo[instance] is None:
                raise Failure(f"combinational loop through {instance}")
            return self.memo[instance]
        self.memo[instance] = None
        master, pins = self.cells[instance]
        reached = set()
        for pin, net in pins.items():
            if not output_pin(master, pin):
                continue
            for load, load_pin in self.loads.get(net, []):
                load_master, load_pins = self.cells[load]
                if sequential(load_master, load_pins):
                    reached.add((load, load_pin))
                else:
                    reached |= self.ends(load)
        self.memo[instance] = frozenset(reached)
        return self.memo[instance]

    def entries(self, net, inverted):
        """First gates past buffers and inverters, as (instance, pin, inverted), and the sequential loads met."""
        found, direct = [], []
        stack = [(net, inverted)]
        while stack:
            net, inverted = stack.pop()
            for load, pin in self.loads.get(net, []):
                master, pins = self.cells[load]
                if sequential(master, pins):
                    direct.append((load, pin))
                elif FOLLOWED.match(master):
                    output = next(p for p in pins if p in OUTPUT_PINS)
                    stack.append((pins[output], inverted != master.startswith("INV")))
                else:
                    found.append((load, pin, inverted))
        return found, direct


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist of the layout that the ECO starts from")
    parser.add_argument("rules", help="file of lines: signal register, qualifier register, clock-gate pattern")
    parser.add_argument("--top", default="dpc")
    parser.add_argument("--prefix", default="eco_rewire")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rules = [line.split("#")[0].split() for line in open(args.rules)]
    rules = [rule for rule in rules if rule]
    if not rules or any(len(rule) != 3 for rule in rules):
        raise Failure(f"{args.rules} needs lines of three fields: signal, qualifier, clock-gate pattern")

    netlist = Netlist(args.netlist, args.top)
    gates, targets, near = [], [], []
    for index, (signal, qualifier, pattern) in enumerate(rules):
        enables = {instance for instance, (master, pins) in netlist.cells.items()
                   if matches(instance, pattern) and ENABLE_PIN in pins and sequential(master, pins)}
        if not enables:
            raise Failure(f"no clock gate matches {pattern}")
        signal_cell, signal_pin, signal_net = netlist.register(signal)
        qualifier_cell, qualifier_pin, qualifier_net = netlist.register(qualifier)
        signal_inverted, qualifier_inverted = signal_pin == "QN", qualifier_pin == "QN"

        entries, _ = netlist.entries(signal_net, signal_inverted)
        moved, kept, reached = [], [], set()
        for instance, pin, inverted in entries:
            ends = netlist.ends(instance)
            if ends and all(load_pin == ENABLE_PIN and load in enables for load, load_pin in ends):
                moved.append((instance, pin, inverted))
                reached |= {load for load, _ in ends}
            else:
                kept.append((instance, pin))
                shared = sorted(load for load, load_pin in ends if load in enables and load_pin == ENABLE_PIN)
                if shared:
                    raise Failure(f"{instance}/{pin} reaches {shared[0]} and other ends too; it can't be rewired alone")
        missing = sorted(enables - reached)
        if missing:
            raise Failure(f"{signal} does not reach the enable of {missing[0]} through gates of its own")

        for polarity in sorted({inverted for _, _, inverted in moved}):
            key = (signal_inverted, qualifier_inverted, polarity)
            if key not in GATES:
                raise Failure(f"no gate for {signal_pin} of {signal} with {qualifier_pin} of {qualifier}")
            cell = f"{args.prefix}_cell_{len(gates)}"
            net = f"{args.prefix}_net_{len(gates)}"
            near.append((cell, signal_cell))
            gates.append((cell, GATES[key], {"A": f"{{pin {{{signal_cell}}} {signal_pin}}}",
                                             "B": f"{{pin {{{qualifier_cell}}} {qualifier_pin}}}",
                                             "Y": f"{{net {net}}}"}))
            for instance, pin, inverted in moved:
                if inverted == polarity:
                    targets.append((instance, pin, f"{{net {net}}}"))
        print(f"ECO rewire {signal} AND {qualifier}: {len(moved)} loads moved to reach {len(reached)} clock-gate "
              f"enables, {len(kept)} loads kept")
        for instance, pin in kept:
            print(f"ECO rewire kept {instance}/{pin}")

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/eco_rewire.py from {args.netlist} and {args.rules}\n")
        out.write(f"# {len(gates)} cells, {len(targets)} loads moved\n")
        out.write("set eco_cells {\n")
        for cell, master, pins in gates:
            out.write(f"    {{{cell} {master} {{{' '.join(f'{{{pin} {ref}}}' for pin, ref in pins.items())}}}}}\n")
        out.write("}\n")
        out.write("set eco_targets {\n")
        for instance, pin, reference in targets:
            out.write(f"    {{{{{instance}}} {pin} {reference}}}\n")
        out.write("}\n")
        # Each gate is placed beside its signal register, whose output then carries only a short stub more.
        out.write("set eco_near {\n")
        for cell, register in near:
            out.write(f"    {{{cell} {{{register}}}}}\n")
        out.write("}\n")
    print(f"ECO rewire: {len(gates)} cells, {len(targets)} loads moved")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"eco_rewire: {failure}")
