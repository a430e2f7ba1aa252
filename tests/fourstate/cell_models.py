import argparse
import re
import sys
from pathlib import Path

LIBRARIES = ["SIMPLE", "INVBUF", "AO", "OA", "SEQ"]
VT_SUFFIXES = ["R", "L", "SL"]
CLOCK_TO_Q_NS = 0.01


def split_units(text):
    """Module and primitive bodies in file order, with the directives between them."""
    pattern = re.compile(r"^(module|primitive)\s+(\S+?)\s*\(.*?^end\1\b[^\n]*\n", re.S | re.M)
    return [(match.group(1), match.group(2), match.group(0)) for match in pattern.finditer(text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, type=Path, help="the kit's RVT cell model folder")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for library in LIBRARIES:
        found = sorted(args.cells.glob(f"asap7sc7p5t_{library}_RVT_TT_*.v"))
        if len(found) != 1:
            sys.exit(f"expected one {library} model file in {args.cells}, found {len(found)}")
        for kind, name, body in split_units(found[0].read_text()):
            if kind == "primitive":
                primitives.setdefault(name, body)
            else:
                modules[name] = body
    if "DFFHQNx1_ASAP7_75t_R" not in modules or "ICGx1_ASAP7_75t_R" not in modules:
        sys.exit("the flop and clock gate models are missing")

    # Flop outputs get a small clock-to-Q delay. With zero delay, a flop behind a clock
    # gate sees its clock some delta cycles late and samples data that already changed.
    delayed = 0
    for name, body in modules.items():
        if name.startswith(("DFF", "SDF")):
            body, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({CLOCK_TO_Q_NS}) (\2, ", body, flags=re.M)
            delayed += count
            modules[name] = body
    if delayed == 0:
        sys.exit("no flop output found to delay")

    # The kit ships RVT models only. LVT and SLVT cells are the same functions.
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += primitives.values()
    for suffix in VT_SUFFIXES:
        for name, body in modules.items():
            lines.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
    lines.append("`endcelldefine")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{len(modules)} cells in {len(VT_SUFFIXES)} flavours, {len(primitives)} primitives, "
          f"{delayed} flop outputs delayed by {CLOCK_TO_Q_NS} ns: {args.out}")


main()
