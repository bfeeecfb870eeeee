#!/usr/bin/env python3
"""Corner order of a level's timing views.

Each view of a level is written in a session of its own corner. Written with
several corners loaded, the fast view takes the slow corner's clock-to-output,
which hides hold misses at the level above. This check reads the slow, typical
and fast Liberty views of a level and fails unless every delay arc (clock to
output, input to output) and the clock's insertion delay is shorter at the
fast corner than at the typical one, and shorter at the typical one than at
the slow one, each by at least --min-step of the slow value. It compares each
arc at the sharpest input edge and at the first load of its table.

usage: view_corners.py FOLDER LEVEL [--min-step FRACTION]
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_handoff import read_liberty  # noqa: E402

CORNERS = ("fast", "typical", "slow")
DELAY_ARCS = ("rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path")


def arcs_of(path):
    """(pin, related pin, type) -> worst value in ps of each delay arc of a view"""
    arcs = {}
    for pin, (_, timings) in read_liberty(path, {}).items():
        for related, kind, values in timings:
            if kind in DELAY_ARCS or (kind == "" and related):
                if not values:
                    raise ValueError(f"{path}: pin {pin}, arc {kind or 'combinational'} from {related}: no value read")
                arcs[(pin, related, kind)] = max(values)
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder")
    parser.add_argument("level")
    parser.add_argument("--min-step", type=float, default=0.05,
                        help="least share of the slow value between neighbouring corners (default 0.05)")
    args = parser.parse_args()

    faults = []
    views = {}
    for corner in CORNERS:
        path = os.path.join(args.folder, f"{args.level}_{corner}.lib")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"no view {path}")
            continue
        try:
            views[corner] = arcs_of(path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
    if len(views) == len(CORNERS):
        keys = set(views["slow"])
        for corner in ("fast", "typical"):
            for key in sorted(keys ^ set(views[corner]))[:5]:
                faults.append(f"arc {key[2]} of {key[0]} from {key[1] or '-'} is in only one of slow and {corner}")
        common = sorted(keys & set(views["fast"]) & set(views["typical"]))
        if not common:
            faults.append("no delay arc is in all three views")
        least = {("fast", "typical"): None, ("typical", "slow"): None}
        disordered = []
        for key in common:
            slow = views["slow"][key]
            step = args.min_step * abs(slow)
            for low, high in least:
                gap = views[high][key] - views[low][key]
                if least[(low, high)] is None or gap < least[(low, high)][0]:
                    least[(low, high)] = (gap, key)
                if gap < step:
                    disordered.append((key, low, high, views[low][key], views[high][key]))
        for key, low, high, low_value, high_value in disordered[:10]:
            faults.append(f"{key[0]} ({key[2]} from {key[1] or '-'}): {low} {low_value:.1f} ps against "
                          f"{high} {high_value:.1f} ps, less than {args.min_step:.0%} of the slow value apart")
        if len(disordered) > 10:
            faults.append(f"and {len(disordered) - 10} more arcs out of corner order")
        print(f"view corners: {args.level}: {len(common)} delay arcs in all three views")
        for (low, high), value in least.items():
            if value:
                gap, key = value
                print(f"view corners: {args.level}: least step {low} to {high}: {gap:+.1f} ps at {key[0]} ({key[2]})")
        for name in ("max_clock_tree_path",):
            key = next((k for k in common if k[2] == name), None)
            if key:
                figures = ", ".join(f"{corner} {views[corner][key]:.1f}" for corner in CORNERS)
                print(f"view corners: {args.level}: insertion delay ({name}) {figures} ps")
    for fault in faults:
        print(f"view corners: {args.level}: FAIL {fault}")
    if faults:
        return 1
    print(f"view corners: {args.level}: pass, each corner's view is faster than the next slower one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
