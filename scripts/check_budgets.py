#!/usr/bin/env python3
"""Port budgets against what the flat layout spends"""

import argparse
import re
import sys

# the port that names each group in its partition's constraints
GROUP_PORTS = {
    ("lane_pair", "in", "serdes"): "serdes_data",
    ("lane_pair", "in", "control"): "core_rst_n",
    ("lane_pair", "in", "read_enable"): "read_enable",
    ("lane_pair", "out", "lane_ready"): "lane_ready",
    ("lane_pair", "out", "ram_rdata"): "ram_rdata",
    ("lane_pair", "out", "status"): "$status",
    ("reorder_crossbar", "in", "ram_rdata"): "ram_rdata",
    ("reorder_crossbar", "in", "lane_number"): "lane_number",
    ("reorder_crossbar", "in", "control"): "core_rst_n",
    ("reorder_crossbar", "out", "xbar_data"): "xbar_data",
    ("reorder_crossbar", "out", "map_error"): "map_error",
}
DELAY = re.compile(r"^set_(input|output)_delay \{\*\}\$outside -max (\d+(?:\.\d+)?) (.+)$")


def budgets_of(level, sdc):
    found = {}
    with open(sdc) as handle:
        for line in handle:
            match = DELAY.match(line.strip())
            if not match:
                continue
            direction = "in" if match.group(1) == "input" else "out"
            for (group_level, group_direction, group), port in GROUP_PORTS.items():
                if group_level == level and group_direction == direction and port in match.group(3):
                    found[group] = float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="summary.txt of the port-budget run")
    parser.add_argument("--sdc", action="append", required=True, metavar="LEVEL=FILE",
                        help="a partition's constraints")
    args = parser.parse_args()

    budgets = {}
    for entry in args.sdc:
        level, _, path = entry.partition("=")
        budgets[level] = budgets_of(level, path)
    faults = []
    seen = set()
    with open(args.summary) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 6 or fields[0] not in budgets or fields[1] not in ("in", "out"):
                continue
            key = tuple(fields[:3])
            if key not in GROUP_PORTS:
                faults.append(f"unknown group {' '.join(key)}")
                continue
            seen.add(key)
            try:
                delay = float(fields[3])
            except ValueError:
                faults.append(f"{' '.join(key)}: no delay in '{line.strip()}'")
                continue
            budget = budgets[fields[0]].get(fields[2])
            if budget is None:
                faults.append(f"{' '.join(key)}: no budget in the constraints")
                continue
            verdict = "within" if delay < budget else "OVER"
            print(f"budgets: {fields[0]} {fields[1]} {fields[2]}: spends {delay:.1f} ps of {budget:.0f} ps, "
                  f"{budget - delay:+.1f} ps, {verdict}")
            if delay >= budget:
                faults.append(f"{' '.join(key)} spends {delay:.1f} ps, over its budget of {budget:.0f} ps")
    for key in GROUP_PORTS:
        if key[0] in budgets and key not in seen:
            faults.append(f"{' '.join(key)}: not in the summary")
    for fault in faults:
        print(f"budgets: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"budgets: every group of {len(seen)} spends less than its budget")


if __name__ == "__main__":
    main()
