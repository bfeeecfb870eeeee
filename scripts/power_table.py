#!/usr/bin/env python3
"""Power of each level from the sign-off's reports, and the top's own share

Reads report.json of each configuration from sign-off output folders (one
folder per configuration, as 'make signoff' leaves them) and prints the power
figures of each. The top reads its partitions as macros: its macro power is
theirs, and its own power is the rest, whose clock, sequential and
combinational shares are its own cells'. A missing report or figure fails.
"""

import argparse
import json
import os
import sys

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw"]
# the top's partitions and their count
PARTS = {"lane_pair": 4, "reorder_crossbar": 1}


def read(folder, config):
    path = os.path.join(folder, config, "report.json")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"power_table: no figures in {path}: {error}")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"power_table: {path} lacks {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="sign-off output folders, one per configuration")
    parser.add_argument("--top", default="rx_pma")
    args = parser.parse_args()
    levels = {config: read(args.folder, config) for config in list(PARTS) + [args.top]}
    top = levels[args.top]
    own = dict(top, power_mw=top["power_mw"] - top["macro_power_mw"], macro_power_mw=0.0)
    partitions = sum(count * levels[part]["power_mw"] for part, count in PARTS.items())
    if abs(partitions - top["macro_power_mw"]) > 0.05 * partitions:
        sys.exit(f"power_table: the top's macro power {top['macro_power_mw']:.2f} mW is not its partitions' "
                 f"{partitions:.2f} mW")
    print("level," + ",".join(FIGURES))
    for config, figures in list(levels.items()) + [(args.top + " own", own)]:
        print(config + "," + ",".join(f"{figures[name]:.2f}" for name in FIGURES))


if __name__ == "__main__":
    main()
