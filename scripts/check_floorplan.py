"""Hold the floorplan and the placed design to the floorplan and scan targets.

Run under openroad -python: check_floorplan.py FLOORPLAN.def PLACED.def LEF..
"""
import os
import re
import sys
import tomllib

import odb

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
HEIGHT_OVER_WIDTH = 1.5
ASPECT_TOLERANCE = 0.02
MIN_GAP = 14.0
HALO = 1.08
MACROS = {"fakeregfile_128x64": 8, "fakeram7_256x34": 4}
MACRO_NAME = re.compile(r"^g_(bank|log)\\?\[(\d+)\\?\]\.u_(bank|log)\.u_macro$")
ORIENTATIONS = {"R0", "MY"}
TOP_LAYER = "M7"
CHAINS = {index: "clk" for index in range(7)} | {7: "ring_clk"}
CHAIN_SPREAD = 2
# The configuration whose feed points must sit on the supply pins, dpc.toml unless the caller names another
CONFIG = os.environ.get("FLOORPLAN_CONFIG", "signoff/dpc.toml")
EDGES = [
    (re.compile(r"^st\d_"), "west"),
    (re.compile(r"^port_(contain|block)\["), "north"),
    (re.compile(r"^(clk|rst_n|cpl_.*)$"), "east"),
    (re.compile(r"^(ring_.*|scan_.*)$"), "south"),
]

faults = []
notes = []


def fail(text):
    faults.append(text)


def load(def_path, lefs):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_path)
    if db.getChip() is None:
        sys.exit(f"FAIL cannot read {def_path}\nfloorplan check failed")
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDefUnits()


def box(block, rect):
    return tuple(microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def gap_ok(gap):
    return abs(gap) < 1e-3 or gap >= MIN_GAP - 1e-3


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 1e-3


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_ANTENNACELL") \
        or master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def check_utilization(block):
    core = box(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    logic = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_physical(master):
            logic += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = logic / (width * height)
    notes.append(f"core {width:.3f} x {height:.3f} um, starting utilization {100 * utilization:.1f}%")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"starting utilization {100 * utilization:.1f}%, not {100 * UTILIZATION:.0f}%")
    if abs(height / width - HEIGHT_OVER_WIDTH) > ASPECT_TOLERANCE:
        fail(f"core height over width {height / width:.3f}, not {HEIGHT_OVER_WIDTH}")


def macros_of(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = (inst, box(block, inst.getBBox()))
    return found


def check_macros(block):
    core = box(block, block.getCoreArea())
    found = macros_of(block)
    counts = {}
    for name, (inst, rect) in found.items():
        master = inst.getMaster().getName()
        counts[master] = counts.get(master, 0) + 1
        if not MACRO_NAME.match(name):
            fail(f"macro {name} has no instance name of the plan")
        if inst.getOrient() not in ORIENTATIONS:
            fail(f"macro {name} is placed {inst.getOrient()}, not R0 or MY")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
        if rect[0] < core[0] - 1e-3 or rect[1] < core[1] - 1e-3 or rect[2] > core[2] + 1e-3 or rect[3] > core[3] + 1e-3:
            fail(f"macro {name} lies outside the core")
        for gap, edge in ((rect[0] - core[0], "west"), (core[2] - rect[2], "east"),
                          (rect[1] - core[1], "south"), (core[3] - rect[3], "north")):
            if not gap_ok(gap):
                fail(f"macro {name} stands {gap:.2f} um from the {edge} core edge")
    if counts != MACROS:
        fail(f"macros {counts}, expected {MACROS}")
    names = sorted(found)
    for first, name in enumerate(names):
        a = found[name][1]
        for other in names[first + 1:]:
            b = found[other][1]
            if overlap(a[1], a[3], b[1], b[3]) and overlap(a[0], a[2], b[0], b[2]):
                fail(f"macros {name} and {other} overlap")
                continue
            if overlap(a[1], a[3], b[1], b[3]):
                gap = max(b[0] - a[2], a[0] - b[2])
                if gap < -1e-3 or not gap_ok(gap):
                    fail(f"macros {name} and {other} face each other {gap:.2f} um apart")
            if overlap(a[0], a[2], b[0], b[2]):
                gap = max(b[1] - a[3], a[1] - b[3])
                if gap < -1e-3 or not gap_ok(gap):
                    fail(f"macros {name} and {other} face each other {gap:.2f} um apart")
    notes.append(f"{len(found)} macros, orientations {sorted({found[n][0].getOrient() for n in names})}")
    return found


def check_halos(block, macros, stage):
    """No row and no standard cell within the halo around a macro."""
    keepouts = [(r[0] - HALO, r[1] - HALO, r[2] + HALO, r[3] + HALO, name) for name, (_, r) in macros.items()]
    inside = lambda r, k: overlap(r[0], r[2], k[0], k[2]) and overlap(r[1], r[3], k[1], k[3])
    for row in block.getRows():
        r = box(block, row.getBBox())
        for keepout in keepouts:
            if inside(r, keepout):
                fail(f"{stage}: row {row.getName()} enters the halo of {keepout[4]}")
    cells = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cells += 1
        r = box(block, inst.getBBox())
        for keepout in keepouts:
            if inside(r, keepout):
                fail(f"{stage}: cell {inst.getName()} enters the halo of {keepout[4]}")
    notes.append(f"{stage}: {cells} placed cells checked against {len(keepouts)} macro halos of {HALO} um")


def pin_place(block, bterm):
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            r = box(block, shape)
            return ((r[0] + r[2]) / 2, (r[1] + r[3]) / 2, shape.getTechLayer().getName())
    return None


def side_of(block, point):
    die = box(block, block.getDieArea())
    distances = {"west": point[0] - die[0], "east": die[2] - point[0], "south": point[1] - die[1], "north": die[3] - point[1]}
    return min(distances, key=distances.get)


def check_pins(block):
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName().replace("\\", "")
        place = pin_place(block, bterm)
        if place is None:
            fail(f"pin {name} is not placed")
            continue
        places[name] = place
        wanted = next((edge for pattern, edge in EDGES if pattern.match(name)), None)
        if wanted is None:
            fail(f"pin {name} belongs to no interface of the plan")
        elif side_of(block, place) != wanted:
            fail(f"pin {name} is on the {side_of(block, place)} edge, not {wanted}")
        if int(place[2][1:]) > int(TOP_LAYER[1:]):
            fail(f"pin {name} is on {place[2]}")
    # Station order: every pin of station k lies north of every pin of station k + 1.
    for station in range(3):
        low = min(p[1] for n, p in places.items() if n.startswith(f"st{station}_"))
        high = max(p[1] for n, p in places.items() if n.startswith(f"st{station + 1}_"))
        if low <= high:
            fail(f"station {station} pins reach down to {low:.2f} um, below station {station + 1} at {high:.2f} um")
    # North edge: bit order west to east.
    for prefix in ("port_contain", "port_block"):
        xs = [places[f"{prefix}[{bit}]"][0] for bit in range(16) if f"{prefix}[{bit}]" in places]
        if xs != sorted(xs):
            fail(f"{prefix} bits are not in order west to east")
    die = box(block, block.getDieArea())
    middle = (die[1] + die[3]) / 2
    for name in ("clk", "rst_n"):
        if name in places and abs(places[name][1] - middle) > 0.05 * (die[3] - die[1]):
            fail(f"pin {name} is {places[name][1] - middle:+.2f} um from mid-height")
    notes.append(f"{len(places)} signal pins on their edges, stations in order north to south")


def check_supply_pins(block):
    die = box(block, block.getDieArea())
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                r = box(block, shape)
                layer = shape.getTechLayer().getName()
                touches = {"west": abs(r[0] - die[0]) < 1e-3, "east": abs(r[2] - die[2]) < 1e-3,
                           "south": abs(r[1] - die[1]) < 1e-3, "north": abs(r[3] - die[3]) < 1e-3}
                edges = {edge for edge, hit in touches.items() if hit}
                allowed = {"M7": {"north", "south"}, "M6": {"west", "east"}}.get(layer, set())
                if not edges or not edges <= allowed:
                    fail(f"supply pin of {bterm.getName()} on {layer} at {r} is not a strap end of the plan")
                key = (bterm.getName(), layer)
                counts[key] = counts.get(key, 0) + 1
    for net in ("VDD", "VSS"):
        for layer in ("M6", "M7"):
            if not counts.get((net, layer)):
                fail(f"{net} has no supply pin on {layer}")
    notes.append("supply pins: " + ", ".join(f"{n} {l} {c}" for (n, l), c in sorted(counts.items())))


# The feed points may stand in a file that the configuration includes.
def read_sources(config):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    sources = dict(settings.get("power", {}).get("sources", {}))
    included = settings.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        for net, points in read_sources(path).items():
            sources.setdefault(net, []).extend(points)
    return sources


def check_power_sources(block, config):
    """The sign-off feed points are exactly the supply pins, so the IR run is fed where the switch reaches the block."""
    sources = read_sources(config)
    unit = block.getDefUnits()
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        pins = set()
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                pins.add((shape.getTechLayer().getName(), round((shape.xMin() + shape.xMax()) / 2 / unit, 3),
                          round((shape.yMin() + shape.yMax()) / 2 / unit, 3)))
        given = {(layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(bterm.getName(), [])}
        if pins != given:
            fail(f"{config}: {bterm.getName()} has {len(given)} feed points, {len(given - pins)} off the pins, "
                 f"for {len(pins)} supply pins; print them again with scripts/power_sources.py")
    notes.append(f"feed points of {config} checked against the supply pins")


def clock_domains(block):
    """Scan flop -> clock port, through buffers, inverters and clock gates."""
    domain = {}
    for port in ("clk", "ring_clk"):
        bterm = block.findBTerm(port)
        nets = [bterm.getNet()] if bterm and bterm.getNet() else []
        seen = set()
        while nets:
            net = nets.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith("SDF") and iterm.getMTerm().getName() == "CLK":
                    domain[inst.getName()] = port
                elif re.match(r"^(BUF|INV|HB|ICG|CKINV)", master):
                    for out in inst.getITerms():
                        if out.isOutputSignal() and out.getNet():
                            nets.append(out.getNet())
    return domain


def scan_successors(net, end):
    """Scan inputs and the scan output that a net reaches, through the buffers and inverters that repair puts on a chain."""
    hops = []
    reached_end = False
    nets = [net]
    while nets:
        net = nets.pop()
        if any(bterm.getName() == end.getName() for bterm in net.getBTerms()):
            reached_end = True
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                hops.append(inst)
            elif re.match(r"^(BUF|HB|INV)", inst.getMaster().getName()):
                output = inst.findITerm("Y")
                if output and output.getNet():
                    nets.append(output.getNet())
    return hops, reached_end


def check_chains(block):
    domain = clock_domains(block)
    scan_flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
    on_chain = {}
    lengths = {}
    for index, clock in CHAINS.items():
        start = block.findBTerm(f"scan_in[{index}]")
        end = block.findBTerm(f"scan_out[{index}]")
        if not start or not end:
            fail(f"chain {index}: scan ports missing")
            continue
        net = start.getNet()
        length = 0
        last = None
        while net is not None:
            hops, reached_end = scan_successors(net, end)
            if reached_end and not hops:
                break
            if len(hops) != 1 or reached_end:
                fail(f"chain {index} breaks after {length} flops at net {net.getName()}")
                break
            inst = hops[0]
            name = inst.getName()
            if name in on_chain:
                fail(f"flop {name} is on chains {on_chain[name]} and {index}")
                break
            on_chain[name] = index
            if domain.get(name) != clock:
                fail(f"chain {index} holds {name} of clock {domain.get(name)}, not {clock}")
            length += 1
            last = name
            net = inst.findITerm("QN").getNet()
        lengths[index] = length
        if last and re.search(r"\.meta(\[\d+\])?(\$|$)", last.replace("\\", "")):
            fail(f"chain {index} ends on the synchronizer first stage {last}")
    missing = scan_flops - set(on_chain)
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    core_lengths = [lengths.get(i, 0) for i, clock in CHAINS.items() if clock == "clk"]
    if core_lengths and max(core_lengths) - min(core_lengths) > CHAIN_SPREAD:
        fail(f"clk chains are not balanced: lengths {core_lengths}")
    notes.append("chains " + " ".join(f"{i}:{n}" for i, n in sorted(lengths.items())))


def check_layers(db, block):
    routing = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    if routing[-1] != TOP_LAYER:
        fail(f"technology top routing layer is {routing[-1]}, not {TOP_LAYER}")
    for grid in block.getTrackGrids():
        name = grid.getTechLayer().getName()
        if name not in routing[:routing.index(TOP_LAYER) + 1]:
            fail(f"tracks on {name}")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() not in routing:
                    fail(f"special wire of {net.getName()} on {shape.getTechLayer().getName()}")
    flow_layers = []
    for path in ("flow/floorplan.tcl", "flow/place.tcl", "flow/repair.tcl", "flow/cts.tcl", "flow/global_route.tcl"):
        with open(path) as handle:
            flow_layers += re.findall(r"set_routing_layers\s+(.*)", handle.read())
    for setting in flow_layers:
        for top in re.findall(r"-\w+\s+M\d+-M(\d+)", setting):
            if int(top) > int(TOP_LAYER[1:]):
                fail(f"flow routes up to M{top}: {setting}")
    if not flow_layers:
        fail("the flow sets no routing layers")
    notes.append(f"routing layers {routing[0]} to {routing[-1]}, flow settings: {'; '.join(sorted(set(flow_layers)))}")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_floorplan.py FLOORPLAN.def PLACED.def LEF..")
    floorplan_def, placed_def, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

    db, block = load(floorplan_def, lefs)
    check_utilization(block)
    macros = check_macros(block)
    check_halos(block, macros, "floorplan")
    check_pins(block)
    check_supply_pins(block)
    check_power_sources(block, CONFIG)
    check_layers(db, block)

    db, block = load(placed_def, lefs)
    check_macros(block)
    check_halos(block, macros_of(block), "placed")
    check_pins(block)
    check_chains(block)

    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check " + ("failed" if faults else "passed"))
    sys.exit(1 if faults else 0)


main()
