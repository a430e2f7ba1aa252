import argparse
import re
import sys
from pathlib import Path

import odb

# LIMITS
BANK_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
PLAIN_CHANNEL_UM = 10.0
SPINE_UM = (50.0, 70.0)         # planned at about 60 um
SLVT_SHARE = 0.32
HOLD_AREA_SHARE = 0.10
BANKS = 4
PARTITION_MASTER = "wfvbc_bank"

# Hold repair names its buffers hold<N> (OpenROAD's repair_timing -hold), under the instance's
# module path when the netlist is hierarchical.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

results = []


def record(item, passed, detail):
    results.append((item, passed))
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}")


def note(item, detail):
    print(f"INFO  {item}: {detail}")


def load(path):
    if not path.is_file():
        raise FileNotFoundError(f"missing input {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError(f"{path} holds no block")
    return db.getChip().getBlock()


def area_um2(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / (dbu * dbu)


def is_filler(master):
    name = master.getName()
    return (master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")
            or name.startswith(FILL_PREFIXES))


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not is_filler(inst.getMaster())]


# UTILIZATION
def utilization(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / (dbu * dbu)
    cells = sum(area_um2(block, inst.getMaster()) for inst in standard_cells(block))
    macros = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts() if inst.getMaster().isBlock())
    return (cells + macros) / core_area, cells, macros, core_area


def check_utilization(level, block, stage, target=None):
    share, cells, macros, core_area = utilization(block)
    detail = (f"{100 * share:.1f}% at {stage} (cells {cells:.0f} + macros {macros:.0f} um2 "
              f"over a core of {core_area:.0f} um2)")
    if target is None:
        note(f"{level} utilization", detail)
    else:
        record(f"{level} utilization", abs(share - target) <= UTILIZATION_TOLERANCE,
               f"{detail}, target {100 * target:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")


# CHANNELS BETWEEN PARTITIONS
# Partitions that face each other across a horizontal gap stand on either side of the spine,
# which holds the top's logic. Every other gap between two partitions is a plain channel.
def check_channels(block, stage):
    dbu = block.getDbUnitsPerMicron()
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER),
                   key=lambda inst: inst.getName())
    if len(banks) != BANKS:
        record("partitions", False, f"{len(banks)} instances of {PARTITION_MASTER}, expected {BANKS}")
        return
    plain = []
    spine = []
    for index, first in enumerate(banks):
        for second in banks[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            x_overlap = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
            y_overlap = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
            if x_overlap > 0 and y_overlap > 0:
                record("partition overlap", False, f"{first.getName()} overlaps {second.getName()}")
                continue
            if x_overlap > 0:
                gap = (max(a.yMin(), b.yMin()) - min(a.yMax(), b.yMax())) / dbu
                plain.append((gap, first.getName(), second.getName()))
            elif y_overlap > 0:
                gap = (max(a.xMin(), b.xMin()) - min(a.xMax(), b.xMax())) / dbu
                spine.append((gap, first.getName(), second.getName()))
    for gap, first, second in sorted(plain, key=lambda item: item[1]):
        record(f"channel {first} {second} at {stage}", gap <= PLAIN_CHANNEL_UM,
               f"{gap:.2f} um, plain channel limit {PLAIN_CHANNEL_UM:.0f} um")
    for gap, first, second in sorted(spine, key=lambda item: item[1]):
        record(f"spine {first} {second} at {stage}", SPINE_UM[0] <= gap <= SPINE_UM[1],
               f"{gap:.2f} um, planned {SPINE_UM[0]:.0f} to {SPINE_UM[1]:.0f} um")
    if not plain:
        record("channels", False, "no two partitions face each other across a plain channel")


# VT SHARE
def vt_counts(block):
    counts = {"L": 0, "R": 0, "SL": 0, "other": 0}
    ties = {"L": 0, "R": 0, "SL": 0, "other": 0}
    for inst in standard_cells(block):
        name = inst.getMaster().getName()
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        flavour = match.group(1) if match else "other"
        counts[flavour] += 1
        if name.startswith(("TIEHI", "TIELO")):
            ties[flavour] += 1
    return counts, ties


def check_vt(level, counts, ties):
    cells = sum(counts.values())
    share = counts["SL"] / max(cells, 1)
    without_ties = (counts["SL"] - ties["SL"]) / max(cells - sum(ties.values()), 1)
    record(f"{level} SLVT share", cells > 0 and share <= SLVT_SHARE,
           f"{100 * share:.1f}% of {cells} standard cells ({100 * without_ties:.1f}% without tie cells), "
           f"limit {100 * SLVT_SHARE:.0f}%")
    if counts["other"]:
        record(f"{level} Vt flavour", False, f"{counts['other']} cells of no known flavour")


# HOLD BUFFERS
def hold_figures(block):
    cells = standard_cells(block)
    total = sum(area_um2(block, inst.getMaster()) for inst in cells)
    hold = [inst for inst in cells if HOLD_NAME.search(inst.getName())]
    hold_area = sum(area_um2(block, inst.getMaster()) for inst in hold)
    return len(hold), hold_area, total


def check_hold(level, count, hold_area, total, stage):
    share = hold_area / total if total else 1.0
    record(f"{level} hold buffers", total > 0 and share <= HOLD_AREA_SHARE,
           f"{count} cells named hold<N>, {hold_area:.1f} of {total:.1f} um2 at {stage} ({100 * share:.2f}%), "
           f"limit {100 * HOLD_AREA_SHARE:.0f}%")


def stage_name(path):
    return path.stem


def add_counts(totals, counts, copies):
    for flavour in totals:
        totals[flavour] += copies * counts[flavour]


def check_bank(args, totals, tie_totals):
    check_utilization("bank", load(args.bank_floorplan), stage_name(args.bank_floorplan), BANK_UTILIZATION)
    bank = load(args.bank_db)
    check_utilization("bank", bank, stage_name(args.bank_db))
    counts, ties = vt_counts(bank)
    check_vt("bank", counts, ties)
    add_counts(totals, counts, BANKS)
    add_counts(tie_totals, ties, BANKS)
    check_hold("bank", *hold_figures(bank), stage_name(args.bank_db))


def check_top(args, totals, tie_totals):
    floorplan = load(args.top_floorplan)
    check_utilization("top", floorplan, stage_name(args.top_floorplan))
    check_channels(floorplan, stage_name(args.top_floorplan))
    top = load(args.top_db)
    check_channels(top, stage_name(args.top_db))
    counts, ties = vt_counts(top)
    check_vt("top", counts, ties)
    add_counts(totals, counts, 1)
    add_counts(tie_totals, ties, 1)
    check_hold("top", *hold_figures(top), stage_name(args.top_db))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-floorplan", type=Path, default=Path("build/wfvbc_bank/2_1_floorplan.odb"))
    parser.add_argument("--bank-db", type=Path, default=Path("build/wfvbc_bank/6_final.odb"))
    parser.add_argument("--top-floorplan", type=Path, default=Path("build/wfvbc/2_1_floorplan.odb"))
    parser.add_argument("--top-db", type=Path, default=Path("build/wfvbc/6_final.odb"))
    parser.add_argument("--levels", nargs="+", choices=["bank", "top"], default=["bank", "top"])
    args = parser.parse_args()

    inputs = {"bank": [args.bank_floorplan, args.bank_db], "top": [args.top_floorplan, args.top_db]}
    print("reading " + ", ".join(str(path) for level in args.levels for path in inputs[level]))
    totals = {"L": 0, "R": 0, "SL": 0, "other": 0}
    tie_totals = dict(totals)
    counted = []
    for level, check in (("bank", check_bank), ("top", check_top)):
        if level not in args.levels:
            continue
        try:
            check(args, totals, tie_totals)
            counted.append(level)
        except Exception as error:  # a crash or a missing input is a failure
            record(f"{level} inputs", False, f"{type(error).__name__}: {error}")

    # WHOLE BLOCK
    if len(args.levels) == 2:
        if len(counted) == 2:
            check_vt(f"whole block ({BANKS} banks and the top)", totals, tie_totals)
        else:
            record("whole block SLVT share", False, "needs both levels")

    failed = [item for item, passed in results if not passed]
    print(f"DESIGN FIGURES {'FAIL' if failed else 'PASS'}: {len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


main()
