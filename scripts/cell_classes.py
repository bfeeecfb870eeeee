#!/usr/bin/env python3
"""The placed cells of a level by class, from its stage databases

Lists the instances of each stage database with scripts/list_cells.tcl, and
sorts the cells of the last stage by the stage that added them and by the
names that each repair gives its cells. Taps, end caps, fill and decap cells
are not placed cells and are left out; hardened blocks and SRAMs are macros
and are left out too.
"""

import argparse
import collections
import os
import subprocess
import sys
import tempfile

STAGES = [
    ("synthesis", "2_1_floorplan"),
    ("placement", "3_place"),
    ("clock tree", "4_cts"),
    ("global route", "5_1_grt"),
    ("detailed route", "5_route"),
]
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
CLASSES = [
    "synthesized logic and registers",
    "tie cells",
    "port buffers (one at each port)",
    "repeaters from timed placement",
    "repeaters from repair after the clock tree",
    "repeaters from repair after global route",
    "repeaters from repair after detailed route",
    "rebuilt logic",
    "clock tree buffers",
    "hold buffers",
]
CLOCK_PREFIXES = ("clkbuf", "clkload", "clock_pad", "crossbar_clock", "sram_clock", "cts_")
REPEATER_CLASS = {
    "placement": "repeaters from timed placement",
    "clock tree": "repeaters from repair after the clock tree",
    "global route": "repeaters from repair after global route",
    "detailed route": "repeaters from repair after detailed route",
}


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"cell_classes: unparsed line in {path}: {line!r}")
            name, master, kind = fields
            cells[name] = (master, kind)
    return cells


def list_stage(args, stage, out):
    env = dict(os.environ, PLATFORM_DIR=args.platform, VT=" ".join(args.vt),
               EXTRA_LEFS=" ".join(args.extra_lef), DB=os.path.join(args.results, stage + ".odb"), OUT=out)
    if not os.path.exists(env["DB"]):
        sys.exit(f"cell_classes: no database {env['DB']}")
    run = subprocess.run([args.pnr, "-exit", "-no_splash", args.lister], env=env,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0 or not os.path.exists(out):
        sys.exit(f"cell_classes: listing {stage} failed:\n{run.stdout[-2000:]}")


def placed(master, kind):
    if kind in PHYSICAL or kind.startswith("BLOCK") or kind == "BLOCK":
        return False
    return not master.startswith(PHYSICAL_PREFIXES)


def classify(name, master, born):
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(CLOCK_PREFIXES):
        return "clock tree buffers"
    if name.startswith(("input", "output")) and born == "placement":
        return "port buffers (one at each port)"
    if born == "synthesis":
        return "synthesized logic and registers"
    if name.startswith(("remap", "rebuilt", "clone", "split")) and not master.startswith(("BUF", "INV", "HB")):
        return "rebuilt logic"
    return REPEATER_CLASS[born]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("results", help="the level's stage databases")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--extra-lef", action="append", default=[])
    parser.add_argument("--pnr", required=True, help="the router's command")
    parser.add_argument("--lister", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "list_cells.tcl"))
    parser.add_argument("--keep", help="folder for the stage listings")
    args = parser.parse_args()

    stages = {}
    with tempfile.TemporaryDirectory(prefix="cell_classes_") as scratch:
        folder = args.keep or scratch
        os.makedirs(folder, exist_ok=True)
        for label, stage in STAGES:
            out = os.path.join(folder, stage + ".txt")
            list_stage(args, stage, out)
            stages[label] = read_cells(out)

    counts = collections.Counter()
    final = stages[STAGES[-1][0]]
    for name, (master, kind) in final.items():
        if not placed(master, kind):
            continue
        born = next(label for label, _ in STAGES if name in stages[label])
        counts[classify(name, master, born)] += 1

    total = sum(counts.values())
    print(f"{args.level}: placed cells by class, from {args.results}")
    for name in CLASSES:
        print(f"  {name:45s} {counts[name]:7,d}")
    print(f"  {'placed cells':45s} {total:7,d}")
    for label, _ in STAGES[1:]:
        cells = sum(1 for name, (master, kind) in stages[label].items() if placed(master, kind))
        print(f"  cells after {label:33s} {cells:7,d}")


if __name__ == "__main__":
    main()
