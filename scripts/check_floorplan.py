import argparse
import math
import re
import sys
from pathlib import Path

import odb

# TARGETS
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
BOTTOM_RISE_UM = 0.048
MACRO_GAP_UM = (1.5, 3.0)
CHANNEL_UM = (25.0, 35.0)
WALKER_REACH_UM = 50.0          # about 45 um from the walker to every pool pin
CLOCK_PIN_OFFSET_UM = 1.0       # from mid-height
SIGNAL_PIN_LAYERS = {"M4"}
SUPPLY_PIN_LAYERS = {"M6"}
TOP_LAYER = "M6"
MAX_CHAIN = 1000
SLVT_SHARE = 0.32
POOL_MASTER = "fakeram_256x64"
TAG_MASTER = "fakeram7_128x64"

results = []


def record(item, passed, detail):
    results.append((item, passed))
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}")


def load(path):
    if not path.is_file():
        raise FileNotFoundError(f"missing input {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    return db, block


def read_vars(path):
    if not path.is_file():
        raise FileNotFoundError(f"missing input {path}")
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r'set env\((\w+)\) "(.*)"$', line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def is_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL")


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def macro_index(inst):
    match = re.search(r"\[(\d+)\\?\]", inst.getName())
    if not match:
        raise ValueError(f"no index in macro instance {inst.getName()}")
    return int(match.group(1))


def macros(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=macro_index)


def layer_level(tech, name):
    return tech.findLayer(name).getRoutingLevel()


# UTILIZATION AT THE FLOORPLAN
def check_utilization(block):
    core = block.getCoreArea()
    core_area = micron(block, core.dx()) * micron(block, core.dy())
    cells = 0.0
    blocks = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = micron(block, master.getWidth()) * micron(block, master.getHeight())
        if master.isBlock():
            blocks += area
        elif not is_tap(master):
            cells += area
    utilization = (cells + blocks) / core_area
    record("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.1f}% of {core_area:.0f} um2 (cells {cells:.0f}, macros {blocks:.0f}), "
           f"target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")


# MACRO COLUMNS
def check_macros(block):
    pools = macros(block, POOL_MASTER)
    tags = macros(block, TAG_MASTER)
    if len(pools) != 4 or len(tags) != 4:
        record("macros", False, f"{len(pools)} pool and {len(tags)} tag SRAMs, expected 4 and 4")
        return None
    west = [pools[0], pools[1], tags[0], tags[1]]
    east = [pools[2], pools[3], tags[2], tags[3]]
    core = block.getCoreArea()

    wrong = [inst.getName() + " is " + inst.getOrient() for inst in west if inst.getOrient() != "MY"]
    wrong += [inst.getName() + " is " + inst.getOrient() for inst in east if inst.getOrient() != "R0"]
    record("orientation", not wrong, "; ".join(wrong) if wrong else "west column MY, east column R0")

    problems = []
    for column in (west, east):
        lefts = {inst.getBBox().xMin() for inst in column}
        if len(lefts) != 1:
            problems.append("column " + ", ".join(i.getName() for i in column) + " is not aligned")
        bottoms = [inst.getBBox().yMin() for inst in column]
        if bottoms != sorted(bottoms):
            problems.append("column order is not pool, pool, tag, tag from the bottom")
        for lower, upper in zip(column, column[1:]):
            gap = micron(block, upper.getBBox().yMin() - lower.getBBox().yMax())
            if not MACRO_GAP_UM[0] <= gap <= MACRO_GAP_UM[1]:
                problems.append(f"gap {gap:.2f} um above {lower.getName()}")
        # The lowest SRAM may stand up to one M4 pitch above the core's
        # bottom edge, where its pins meet the M4 tracks.
        rise = micron(block, column[0].getBBox().yMin() - core.yMin())
        if not 0 <= rise < BOTTOM_RISE_UM:
            problems.append(f"{column[0].getName()} is {rise:.3f} um off the core's bottom edge")
    if west[0].getBBox().xMin() != core.xMin():
        problems.append("west column is not on the core's west edge")
    channel = micron(block, east[0].getBBox().xMin() - west[0].getBBox().xMax())
    if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
        problems.append(f"channel {channel:.2f} um")
    for inst in west + east:
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
    for first in west + east:
        for second in west + east:
            if first is not second and overlap(rect(first.getBBox()), rect(second.getBBox())):
                problems.append(f"{first.getName()} overlaps {second.getName()}")
    record("macro order", not problems,
           "; ".join(problems) if problems else f"pools below tags in both columns, channel {channel:.2f} um")
    return west, east


# HALOS AND HOLD BUFFER ROOM
def check_keepouts(block, columns):
    west, east = columns
    problems = []
    soft = [rect(b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    rows = [rect(row.getBBox()) for row in block.getRows()]
    room = []
    for inst in west + east:
        halo = inst.getHalo()
        box = inst.getBBox()
        if halo is None:
            problems.append(f"{inst.getName()} has no halo")
            continue
        keepout = (box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                   box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
        if any(overlap(row, keepout) for row in rows):
            problems.append(f"a row enters the halo of {inst.getName()}")
        pin_x = box.xMax() if inst.getOrient() == "MY" else box.xMin()
        beside = [b for b in soft
                  if min(abs(b[0] - pin_x), abs(b[2] - pin_x)) <= halo.xMax() + 1
                  and b[1] <= box.yMin() and b[3] >= box.yMax()]
        if not beside:
            problems.append(f"no soft blockage at the pin edge of {inst.getName()}")
        room += beside
    inside = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or is_tap(inst.getMaster()):
            continue
        cell = inst.getBBox()
        if any(contains(box, cell.xMin(), cell.yMin()) for box in room):
            inside += 1
    record("keep-outs", not problems,
           "; ".join(problems) if problems else
           f"halos on all 8 SRAMs, hold buffer room at every pin edge ({inside} cells in it now)")


# WALKER REACH
# The chain walker is the pool stage's logic. Every pool SRAM pin must lie
# within reach of where that logic sits.
def check_walker(block, columns):
    cells = [inst for inst in block.getInsts()
             if inst.getName().startswith("u_pool/") and not inst.getMaster().isBlock()]
    if not cells:
        record("walker reach", False, "no pool stage cells found under u_pool/")
        return
    x = sum(centre(inst.getBBox())[0] for inst in cells) / len(cells)
    y = sum(centre(inst.getBBox())[1] for inst in cells) / len(cells)
    worst = 0.0
    for inst in block.getInsts():
        if inst.getMaster().getName() != POOL_MASTER:
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL" or iterm.getNet() is None:
                continue
            pin_x, pin_y = centre(iterm.getBBox())
            worst = max(worst, math.hypot(micron(block, pin_x - x), micron(block, pin_y - y)))
    record("walker reach", worst <= WALKER_REACH_UM,
           f"farthest pool pin {worst:.1f} um from the pool stage's centre "
           f"({micron(block, x):.1f}, {micron(block, y):.1f}), limit {WALKER_REACH_UM:.0f} um")


# PINS
def check_pins(block):
    die = block.getDieArea()
    problems = []
    clock = None
    for bterm in block.getBTerms():
        pins = list(bterm.getBPins())
        supply = bterm.getSigType() in ("POWER", "GROUND")
        if not pins:
            problems.append(f"{bterm.getName()} has no pin")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                allowed = SUPPLY_PIN_LAYERS if supply else SIGNAL_PIN_LAYERS
                if layer not in allowed:
                    problems.append(f"{bterm.getName()} on {layer}")
                if not supply and box.xMax() != die.xMax():
                    problems.append(f"{bterm.getName()} is not on the east edge")
                if bterm.getName() == "clk":
                    clock = box
    record("pins", not problems,
           "; ".join(problems[:10]) if problems else
           f"every signal pin on the east edge on {', '.join(sorted(SIGNAL_PIN_LAYERS))}, supply pins on {', '.join(sorted(SUPPLY_PIN_LAYERS))}")
    if clock is None:
        record("clock pin", False, "clk has no pin")
        return
    offset = micron(block, centre(clock)[1] - centre(die)[1])
    record("clock pin", abs(offset) <= CLOCK_PIN_OFFSET_UM,
           f"clk {offset:+.2f} um from mid-height, limit {CLOCK_PIN_OFFSET_UM} um")


# ROUTING LAYERS
def check_layers(block, settings):
    tech = block.getTech()
    top = layer_level(tech, TOP_LAYER)
    problems = []
    for name in ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        if name not in settings:
            problems.append(f"{name} is not set")
        elif layer_level(tech, settings[name]) > top:
            problems.append(f"{name} is {settings[name]}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getRoutingLevel() > top:
                        problems.append(f"{net.getName()} has a wire on {layer.getName()}")
                        break
        elif net.getWire() is not None:
            for box in net.getWire().getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > top:
                    problems.append(f"{net.getName()} is routed on {box.getTechLayer().getName()}")
                    break
    record("routing layers", not problems,
           "; ".join(sorted(set(problems))[:10]) if problems else
           f"signals {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, nothing above {TOP_LAYER}")


# SCAN
def clock_source(iterm, seen=None):
    """The port that clocks a pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        cell = drivers[0].getInst()
        inputs = [t for t in cell.getITerms() if t.isInputSignal()]
        named = [t for t in inputs if t.getMTerm().getName() in ("CLK", "A")]
        if not named:
            return None
        net = named[0].getNet()
    return None


def check_scan(block):
    flops = []
    plain = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDF"):
            flops.append(inst)
        elif name.startswith("DFF"):
            plain.append(inst.getName())
    record("scan flops", not plain and bool(flops),
           f"{len(plain)} flops without scan, for example {plain[0]}" if plain else f"{len(flops)} scan flops")

    domains = {}
    for inst in flops:
        source = clock_source(inst.findITerm("CLK"))
        domains.setdefault(source, []).append(inst)
    unknown = domains.pop(None, [])
    record("clock domains", not unknown,
           f"{len(unknown)} flops with no clock port" if unknown else
           ", ".join(f"{port}: {len(members)} flops" for port, members in sorted(domains.items())))

    by_output = {}
    for inst in flops:
        net = inst.findITerm("QN").getNet()
        if net is not None:
            by_output[net.getId()] = inst
    tied = 0
    previous = {}
    heads = {}
    for inst in flops:
        net = inst.findITerm("SI").getNet()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()] if net is not None else []
        if drivers and drivers[0].getInst().getMaster().getName().startswith("TIELO"):
            tied += 1
            continue
        source = scan_source(net, by_output)
        if isinstance(source, str):
            heads[inst.getName()] = source
        elif source is not None:
            previous[inst.getName()] = source
    if tied == len(flops):
        per_domain = ", ".join(f"{port}: {len(members)}" for port, members in sorted(domains.items()))
        record("scan chains", True, f"not stitched yet, every SI tied low; scan flops per domain {per_domain}; "
               f"at most {MAX_CHAIN} a chain once stitched")
        return

    # Stitched: walk each chain back from the flop that drives its scan_out.
    domain_of = {inst.getName(): port for port, members in domains.items() for inst in members}
    problems = []
    chains = 0
    reached = 0
    ports = sorted(b.getName() for b in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", b.getName()))
    for port in ports:
        index = port[len("scan_out"):]
        tail = scan_source(block.findBTerm(port).getNet(), by_output)
        if tail is None or isinstance(tail, str):
            problems.append(f"{port} is not driven by a scan flop")
            continue
        chains += 1
        length = 0
        clocks = set()
        current = tail
        head = tail
        while current is not None and length <= len(flops):
            length += 1
            clocks.add(domain_of.get(current.getName()))
            head = current
            current = previous.get(current.getName())
        reached += length
        if heads.get(head.getName()) != "scan_in" + index:
            problems.append(f"chain to {port} starts at {heads.get(head.getName(), 'no port')}")
        if length > MAX_CHAIN:
            problems.append(f"chain to {port} has {length} flops")
        if len(clocks) > 1:
            problems.append(f"chain to {port} crosses {sorted(map(str, clocks))}")
    if tied == 0 and reached != len(flops):
        problems.append(f"{len(flops) - reached} scan flops are on no chain between the ports")
    record("scan chains", not problems and tied == 0,
           "; ".join(problems[:10]) if problems else
           (f"{tied} SI pins still tied" if tied else
            f"{chains} chains from scan_in[k] to scan_out[k], none over {MAX_CHAIN}, each in one domain"))


def scan_source(net, by_output):
    """The flop or the port that feeds a scan net, through buffers and inverters."""
    for _ in range(64):
        if net is None:
            return None
        if net.getId() in by_output:
            return by_output[net.getId()]
        ports = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers or not re.match(r"(BUF|INV|HB)", drivers[0].getInst().getMaster().getName()):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


# VT SHARE
def check_vt(block):
    counts = {"L": 0, "R": 0, "SL": 0}
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_tap(master) or master.getName().startswith("TIE"):
            continue
        total += 1
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
        if match:
            counts[match.group(1)] += 1
    share = counts["SL"] / max(total, 1)
    record("SLVT share", share <= SLVT_SHARE, f"{100 * share:.1f}% of {total} cells without taps and ties, limit {100 * SLVT_SHARE:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--vars", required=True, type=Path)
    args = parser.parse_args()

    try:
        settings = read_vars(args.vars)
        _, floorplan = load(args.build / "2_1_floorplan.odb")
        _, placed = load(args.build / "3_place.odb")
        check_utilization(floorplan)
        columns = check_macros(placed)
        if columns:
            check_keepouts(placed, columns)
            check_walker(placed, columns)
        check_pins(placed)
        check_layers(placed, settings)
        check_scan(placed)
        check_vt(placed)
    except Exception as error:  # a crash or a missing input is a failure
        record("inputs", False, f"{type(error).__name__}: {error}")

    failed = [item for item, passed in results if not passed]
    print(f"FLOORPLAN CHECK {'FAIL' if failed else 'PASS'}: {len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


main()
