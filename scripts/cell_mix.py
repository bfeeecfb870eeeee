#!/usr/bin/env python3
"""SLVT share and utilization of every level"""

import argparse
import collections
import os
import re
import sys

from check_floorplan import MACRO_SIZES, Layout, read_lef_sizes
from count_cells import cell_sizes

PARTITIONS = ["lane_pair", "reorder_crossbar"]
TOP = "rx_pma"
SLVT_LIMIT_PCT = 28.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FILL = ("FILLER", "DECAP")


def threshold_counts(layout):
    """Logic cells of each threshold, and the partitions that a level places"""
    counts = collections.Counter()
    partitions = collections.Counter()
    for master, *_ in layout.components.values():
        if master in PARTITIONS:
            partitions[master] += 1
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match and not master.startswith(PHYSICAL_ONLY):
            counts[match.group(1)] += 1
    return counts, partitions


def utilization(layout, sizes):
    """Cells, taps and macros over the core, fill left out, in percent"""
    core_x0 = min(row[0] for row in layout.rows)
    core_y0 = min(row[1] for row in layout.rows)
    core_x1 = max(row[2] for row in layout.rows)
    core_y1 = max(row[1] for row in layout.rows) + 0.27
    used = 0.0
    unknown = set()
    for master, *_ in layout.components.values():
        if master.startswith(FILL):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        used += sizes[master]
    return 100.0 * used / ((core_x1 - core_x0) * (core_y1 - core_y0)), unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", help="folder holding LEVEL/floorplan.def and the layouts")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition, for the top's area")
    args = parser.parse_args()

    sizes = cell_sizes(args.platform)
    for lef in args.lef:
        if not os.path.isfile(lef):
            print(f"cell mix: FAIL no LEF {lef}")
            return 1
        sizes.update(read_lef_sizes(lef))
    for name, (width, height) in MACRO_SIZES.items():
        sizes.setdefault(name, width * height)
    faults = []
    counts = {}
    placed = {}

    for level in PARTITIONS + [TOP]:
        start_path = os.path.join(args.build, level, "floorplan.def")
        final_path = os.path.join(args.build, level, "final", f"{level}.def")
        stage = "final"
        if not os.path.isfile(final_path):
            final_path = os.path.join(args.build, level, "placed.def")
            stage = "placed"
        missing = [path for path in (start_path, final_path) if not os.path.isfile(path)]
        if missing:
            print(f"cell mix: {level}: FAIL no layout {' '.join(missing)}")
            faults.append(f"{level} has no layout")
            continue

        # utilization at the start and at the end
        start, unknown_start = utilization(Layout(start_path), sizes)
        layout = Layout(final_path)
        end, unknown_end = utilization(layout, sizes)
        for master in sorted(unknown_start | unknown_end):
            faults.append(f"{level}: no size for {master}")
            print(f"cell mix: {level}: FAIL no LEF gives the size of {master}")
        print(f"cell mix: {level}: utilization {start:.1f}% at the start, {end:.1f}% {stage}")

        # threshold mix of the level alone
        counts[level], placed[level] = threshold_counts(layout)
        total = sum(counts[level].values())
        share = 100.0 * counts[level]["SL"] / total if total else 0.0
        verdict = "within" if share <= SLVT_LIMIT_PCT else "FAIL over"
        print(f"cell mix: {level}: SLVT {counts[level]['SL']} of {total} cells {stage}, {share:.1f}%, {verdict} {SLVT_LIMIT_PCT:.0f}%")
        if total == 0:
            faults.append(f"{level} has no cells")
        elif share > SLVT_LIMIT_PCT:
            faults.append(f"{level} has {share:.1f}% SLVT")

    # Count each partition as often as the top places it.
    if len(counts) == len(PARTITIONS) + 1:
        overall = collections.Counter(counts[TOP])
        for level in PARTITIONS:
            copies = placed[TOP][level]
            if copies == 0:
                faults.append(f"the top places no {level}")
            for flavour, number in counts[level].items():
                overall[flavour] += copies * number
        total = sum(overall.values())
        share = 100.0 * overall["SL"] / total if total else 0.0
        verdict = "within" if share <= SLVT_LIMIT_PCT else "FAIL over"
        placements = ", ".join(f"{placed[TOP][level]} x {level}" for level in PARTITIONS)
        print(f"cell mix: overall ({placements} and the top): SLVT {overall['SL']} of {total} cells, {share:.1f}%, {verdict} {SLVT_LIMIT_PCT:.0f}%")
        if share > SLVT_LIMIT_PCT:
            faults.append(f"{share:.1f}% SLVT overall")

    if faults:
        print("cell mix: FAIL " + "; ".join(faults))
        return 1
    print("cell mix: passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
