#!/usr/bin/env python3
"""Write the seven-metal technology LEF from the kit's nine-metal one."""
import argparse
import re
import sys

TOP_METAL = "M7"


def blocks(text):
    """Split a LEF into (kind, name, text) pieces; loose lines come as (None, None, text)."""
    pieces = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        line = lines[index]
        start = re.match(r"\s*(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$", line)
        if not start:
            pieces.append((None, None, line))
            index += 1
            continue
        kind, name = start.groups()
        body = [line]
        index += 1
        while index < len(lines):
            body.append(lines[index])
            index += 1
            if re.match(rf"\s*END\s+{re.escape(name)}\s*$", body[-1]):
                break
        else:
            sys.exit(f"{kind} {name} has no END")
        pieces.append((kind, name, "".join(body)))
    return pieces


def layer_type(body):
    found = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
    return found.group(1) if found else ""


def removed_layers(pieces, top):
    """Every routing or cut layer that the LEF declares after the top metal."""
    order = [(name, layer_type(body)) for kind, name, body in pieces if kind == "LAYER"]
    names = [name for name, _ in order]
    if top not in names:
        sys.exit(f"no layer {top} in the input")
    after = names.index(top) + 1
    return {name for name, kind in order[after:] if kind in ("ROUTING", "CUT")}


def named_layers(body):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--top", default=TOP_METAL)
    args = parser.parse_args()

    with open(args.source) as handle:
        pieces = blocks(handle.read())
    gone = removed_layers(pieces, args.top)

    kept = []
    dropped = []
    for kind, name, body in pieces:
        if kind == "LAYER" and name in gone:
            dropped.append(f"LAYER {name}")
        elif kind in ("VIA", "VIARULE") and named_layers(body) & gone:
            dropped.append(f"{kind} {name}")
        else:
            kept.append(body)

    with open(args.output, "w") as handle:
        handle.write("".join(kept))
    print(f"{args.output}: removed {', '.join(dropped)}")


if __name__ == "__main__":
    main()
