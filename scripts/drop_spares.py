#!/usr/bin/env python3
"""Writes a copy of a layout netlist without its free spare cells, for an equivalence link that pairs registers
one to one.

A spare gate is free while its inputs are on its island's tie nets and its output is open; a spare flop is free
while its data input is tied. A free flop's output feeds only a scan input, which becomes constant 0. Spares that
a metal-only change uses stay in the copy.
"""
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_cone import CELL, PIN, Failure, plain  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(?!tie_)[a-z]+_\d+$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drop_spares.py LAYOUT.v OUT.v")
    text = open(sys.argv[1]).read()
    dropped, flops, kept = [], [], 0
    for found in CELL.finditer(text):
        master, instance, connections = found.group(1), plain(found.group(2)), found.group(3)
        spare = SPARE.match(instance)
        if not spare:
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(connections) if net.strip()}
        tie = re.compile(rf"^spare_{spare.group(1)}_low_\d+$")
        if master.startswith("SDF"):
            if not tie.match(pins.get("D", "")):
                kept += 1
                continue
            if pins.get("QN"):
                flops.append(pins["QN"])
        elif "Y" in pins or not all(tie.match(net) for pin, net in pins.items()):
            kept += 1
            continue
        dropped.append(found.span())
    if not dropped:
        raise Failure(f"{sys.argv[1]} holds no free spare cell")

    pieces, last = [], 0
    for start, end in dropped:
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    tail = "".join(f"  assign {net} = 1'b0;\n" for net in flops)
    end = text.rfind("endmodule")
    text = text[:end] + tail + text[end:]
    open(sys.argv[2], "w").write(text)
    print(f"spares dropped {len(dropped)} ({len(flops)} flops), in use {kept}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"drop_spares: {failure}")
