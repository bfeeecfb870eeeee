#!/usr/bin/env python3
"""Static IR drop of the levels added up"""

import argparse
import json
import os
import sys

# The sign-off holds each level to its own share; the drops of a partition
# and of the top add up under the partition's cells.
PARTITIONS = ["lane_pair", "reorder_crossbar"]
TOP = "rx_pma"
BUDGET = 3.0


def drop_of(reports, level):
    """The sign-off's ir_drop_pct figure of a level, or the reason it has none"""
    path = os.path.join(reports, level, "report.json")
    if not os.path.isfile(path):
        return None, f"no report {path}"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read: {error}"
    figures = dict(report.get("figures", {}))
    figures.update(report.get("checks", {}).get("ir", {}).get("figures", {}))
    if "ir_drop_pct" not in figures:
        return None, f"{path} gives no ir_drop_pct"
    # Take the value of a figure that the report gives with its bounds.
    figure = figures["ir_drop_pct"]
    if isinstance(figure, dict):
        figure = figure.get("value")
    return float(figure), path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default=os.path.join("build", "signoff"))
    args = parser.parse_args()
    faults = []
    drops = {}

    # each level's worst drop
    print(f"ir sum: reading the sign-off's reports in {args.reports}")
    for level in PARTITIONS + [TOP]:
        drop, source = drop_of(args.reports, level)
        if drop is None:
            faults.append(source)
            print(f"ir sum: {level}: FAIL {source}")
            continue
        drops[level] = drop
        print(f"ir sum: {level}: {drop:.2f}% from {source}")

    # Add the worst partition's drop to the top's.
    if len(drops) == len(PARTITIONS) + 1:
        worst = max(PARTITIONS, key=lambda level: drops[level])
        total = drops[worst] + drops[TOP]
        verdict = "within" if total <= BUDGET else "FAIL over"
        print(f"ir sum: worst partition {worst} {drops[worst]:.2f}% plus top {drops[TOP]:.2f}% = {total:.2f}%, {verdict} {BUDGET}%")
        if total > BUDGET:
            faults.append(f"the levels add up to {total:.2f}%, over {BUDGET}%")

    if faults:
        print("ir sum: FAIL " + "; ".join(faults))
        return 1
    print("ir sum: passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
