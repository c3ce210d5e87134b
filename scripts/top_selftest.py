#!/usr/bin/env python3
"""Bad inputs for the self-test of scripts/top_check.py. Each prints the name of the pin or net that it spoiled.

Usage: top_selftest.py buried-pin BLOCK.lef OUT.lef PIN
       top_selftest.py cut-wire ROUTED.def OUT.def
       top_selftest.py high-wire ROUTED.def OUT.def
"""
import re
import sys
from pathlib import Path


def buried_pin(source, target, pin):
    """The pin's shapes moved to the middle of the block, under its obstructions on every layer."""
    text = Path(source).read_text()
    size = re.search(r"^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}[ \t]*$", text, re.S | re.M)
    if not size or not block:
        sys.exit(f"no SIZE or no pin {pin} in {source}")
    middle_x, middle_y = float(size.group(1)) / 2, float(size.group(2)) / 2

    def move(match):
        x1, y1, x2, y2 = map(float, match.group(2).split())
        # The middle is taken on a 0.192 um step, so that the pin stays on the tracks of every layer.
        x = round(middle_x / 0.192) * 0.192
        y = round(middle_y / 0.192) * 0.192
        return f"{match.group(1)}{x:.3f} {y:.3f} {x + x2 - x1:.3f} {y + y2 - y1:.3f} ;"

    moved = re.sub(r"^(\s*RECT\s+)(\S+ \S+ \S+ \S+)\s*;", move, block.group(0), flags=re.M)
    Path(target).write_text(text[:block.start()] + moved + text[block.end():])
    print(pin)


def net_lines(lines):
    """Index ranges of the nets' statements in a DEF written one wiring statement a line."""
    inside = False
    current = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and line.lstrip().startswith("- "):
            if current:
                yield current
            current = [line.split()[1], index, index]
        elif inside and current:
            current[2] = index
    if current:
        yield current


def segment_length(line):
    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
    if len(points) != 2 or "RECT" in line:
        return 0
    (ax, ay), (bx, by) = points
    bx = ax if bx == "*" else bx
    by = ay if by == "*" else by
    return abs(int(bx) - int(ax)) + abs(int(by) - int(ay))


def cut_wire(source, target):
    """The longest added wire taken out of the first net routed in several pieces."""
    lines = Path(source).read_text().splitlines()
    for name, first, last in net_lines(lines):
        pieces = [index for index in range(first + 1, last + 1) if lines[index].lstrip().startswith("NEW ")]
        if not pieces:
            continue
        longest = max(pieces, key=lambda index: segment_length(lines[index]))
        if lines[longest].rstrip().endswith(";"):
            lines[longest - 1] += " ;"
        del lines[longest]
        Path(target).write_text("\n".join(lines) + "\n")
        print(name)
        return
    sys.exit(f"no net in {source} is routed in several pieces")


def high_wire(source, target):
    """The first wire on M7 moved to M8, which the seven-metal stack lacks."""
    lines = Path(source).read_text().splitlines()
    for name, first, last in net_lines(lines):
        for index in range(first + 1, last + 1):
            if re.search(r"(ROUTED|NEW) M7 \(", lines[index]):
                lines[index] = re.sub(r"(ROUTED|NEW) M7 \(", r"\1 M8 (", lines[index], count=1)
                Path(target).write_text("\n".join(lines) + "\n")
                print(name)
                return
    sys.exit(f"no wire on M7 in {source}")


if __name__ == "__main__":
    modes = {"buried-pin": (buried_pin, 4), "cut-wire": (cut_wire, 3), "high-wire": (high_wire, 3)}
    if len(sys.argv) < 2 or sys.argv[1] not in modes or len(sys.argv) != modes[sys.argv[1]][1] + 1:
        sys.exit(__doc__)
    modes[sys.argv[1]][0](*sys.argv[2:])
