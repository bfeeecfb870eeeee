#!/usr/bin/env python3
"""Routed level summary"""

import argparse
import glob
import os
import re
import sys


def figures(path):
    """Figures of one report, name to value"""
    values = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) >= 2:
                values[" ".join(words[:-1])] = words[-1]
    return values


def last_match(path, pattern):
    """Last match of a pattern in a log, or None"""
    found = None
    if os.path.exists(path):
        with open(path) as log:
            for line in log:
                match = re.search(pattern, line)
                if match:
                    found = match
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("build", help="the level's build folder")
    args = parser.parse_args()
    logs = os.path.join(args.build, "flow", "logs", "asap7", args.level, "base")

    # timing, clock and electrical figures of each mode and corner
    reports = sorted(glob.glob(os.path.join(args.build, "final", "report", "*_*.txt")))
    reports = [path for path in reports if re.search(r"/(func|shift)_(slow|fast|typical)\.txt$", path)]
    if not reports:
        sys.exit(f"summary: no reports of {args.level}")
    print(f"{args.level}: routed layout")
    print(f"{'mode':6} {'corner':8} {'WNS':>7} {'TNS':>8} {'hold':>7} {'hold TNS':>8} "
          f"{'skew':>6} {'latency':>8} {'clock slew':>10} {'port regs':>9} {'slew/cap/fanout':>15}")
    for path in reports:
        mode, corner = os.path.basename(path)[:-4].split("_")
        value = figures(path)
        electrical = "/".join(value[f"max_{kind}_violations"] for kind in ("slew", "capacitance", "fanout"))
        print(f"{mode:6} {corner:8} {value['setup_wns_ps']:>7} {value['setup_tns_ps']:>8} "
              f"{value['hold_wns_ps']:>7} {value['hold_tns_ps']:>8} {value['clock_skew_ps']:>6} "
              f"{value['clock_latency_mean_ps']:>8} {value['clock_pin_slew_ps']:>10} "
              f"{value['port_register_offset_ps']:>9} {electrical:>15}")

    # routing
    overflow = last_match(os.path.join(logs, "5_1_grt.log"), r"^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)")
    short = last_match(os.path.join(logs, "5_1_grt.log"), r"(\d+) edges short of tracks|(all) have free tracks")
    violations = last_match(os.path.join(logs, "5_2_route.log"), r"Number of violations = (\d+)")
    antennas = last_match(os.path.join(logs, "5_2_route.log"), r"Found (\d+) net violations")
    if not overflow:
        sys.exit(f"summary: no global route report of {args.level}")
    edges_short = "0" if short and short.group(2) else (short.group(1) if short else "0")
    print(f"global route: overflow of {overflow.group(1)} tracks over the capacity less the share kept back, "
          f"{edges_short} gcell edges short of tracks")
    print(f"detailed route: {violations.group(1) if violations else 'unknown'} violations, "
          f"{antennas.group(1) if antennas else 'unknown'} antenna violations")
    value = figures(reports[0])
    print(f"cells {value['cells']}, cell area {value['cell_area_um2']} um2, macros {value['macro_area_um2']} um2, "
          f"core {value['core_area_um2']} um2")


if __name__ == "__main__":
    main()
