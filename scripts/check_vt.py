"""Share of SLVT cells in a placed DEF, against the specification's 32%.

Usage: check_vt.py PLACED.def
Tap, fill and decap cells and the macros are not counted.
"""
import re
import sys

LIMIT = 0.32
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_vt.py PLACED.def")
    counts = {}
    other = 0
    in_components = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if not found or PHYSICAL.match(found.group(1)):
                    continue
                flavour = FLAVOUR.search(found.group(1))
                if flavour:
                    counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
                else:
                    other += 1
    cells = sum(counts.values())
    if not cells:
        print("FAIL no standard cells found")
        print("vt check failed")
        sys.exit(1)
    share = counts.get("SL", 0) / cells
    print(f"cells {cells}: LVT {counts.get('L', 0)}, SLVT {counts.get('SL', 0)}, RVT {counts.get('R', 0)}; "
          f"{other} macros; SLVT {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
    if share > LIMIT:
        print(f"FAIL SLVT share {100 * share:.1f}% is over {100 * LIMIT:.0f}%")
    print("vt check " + ("failed" if share > LIMIT else "passed"))
    sys.exit(1 if share > LIMIT else 0)


main()
