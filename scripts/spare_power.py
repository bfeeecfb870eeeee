#!/usr/bin/env python3
"""Power of the spare cells of each level, from the sign-off's power check

Reads the per-instance table that the sign-off's power check writes
(power/instances.tsv of each level's sign-off folder) and its figures
(report.json), and gives the spare gates', tie cells' and spare flip-flops'
internal, switching and leakage power beside the level's leakage. A level
whose table or figures are missing, whose table has a row that does not
parse, or that has no spare cell fails.
"""

import argparse
import collections
import csv
import json
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(text):
    print(f"spare power: FAIL {text}")
    sys.exit(1)


def kind(name, cell):
    """Class of a spare cell by its name and master, or None for other cells"""
    if not name.startswith("spare_"):
        return None
    if cell.startswith("TIELO"):
        return "tie cells"
    if name.startswith("spare_ff_"):
        return "spare flip-flops"
    return "spare gates"


def level_power(folder):
    table = folder / "power" / "instances.tsv"
    report = folder / "report.json"
    for path in (table, report):
        if not path.is_file():
            fail(f"missing input: {path}")
    try:
        figures = json.loads(report.read_text())["figures"]
        leakage_mw = float(figures["leakage_power_mw"])
        power_mw = float(figures["power_mw"])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{report} gives no leakage and total power: {error}")
    sums = collections.defaultdict(collections.Counter)
    with table.open() as text:
        rows = csv.reader(text, delimiter="\t")
        if next(rows, None) != COLUMNS:
            fail(f"{table} does not start with the columns {' '.join(COLUMNS)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{table} line {number} has {len(row)} fields")
            group = kind(row[0], row[1])
            if group is None:
                continue
            try:
                internal, switching, leakage = (float(value) for value in row[2:5])
            except ValueError:
                fail(f"{table} line {number} does not parse: {' '.join(row)}")
            sums[group]["count"] += 1
            sums[group]["internal"] += internal * 1e6
            sums[group]["switching"] += switching * 1e6
            sums[group]["leakage"] += leakage * 1e6
    if not sums:
        fail(f"no spare cell in {table}")
    return sums, leakage_mw, power_mw


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("levels", nargs="+", help="NAME=FOLDER of each level's sign-off run")
    args = parser.parse_args()
    print("spare power: power in uW at the sign-off's power corner and workload")
    print(f"  {'level':18s} {'class':18s} {'count':>6s} {'internal':>9s} {'switching':>9s} "
          f"{'leakage':>9s} {'of leakage':>10s}")
    for entry in args.levels:
        name, _, folder = entry.partition("=")
        if not name or not folder:
            fail(f"'{entry}' is not NAME=FOLDER")
        sums, leakage_mw, power_mw = level_power(Path(folder))
        for group in sorted(sums):
            row = sums[group]
            share = row["leakage"] / (1000.0 * leakage_mw) if leakage_mw > 0 else 0.0
            print(f"  {name:18s} {group:18s} {row['count']:6d} {row['internal']:9.3f} {row['switching']:9.3f} "
                  f"{row['leakage']:9.4f} {100.0 * share:9.3f}%")
        spare_uw = sum(row["internal"] + row["switching"] + row["leakage"] for row in sums.values())
        print(f"  {name:18s} {'all spares':18s} {sum(row['count'] for row in sums.values()):6d} "
              f"{spare_uw:9.3f} uW of {power_mw:.2f} mW; level's leakage {1000.0 * leakage_mw:.1f} uW")
    print("spare power: pass")


if __name__ == "__main__":
    main()
