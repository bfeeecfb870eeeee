#!/usr/bin/env python3
"""Commit and verdict columns of the sign-off record"""

import argparse
import csv
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", type=Path, help="the sign-off's record of figures")
    parser.add_argument("commit", help="commit that the runs were made at")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of each sign-off run")
    args = parser.parse_args()

    # Read each run's verdict from its report.
    verdicts = {}
    for entry in args.runs:
        name, _, folder = entry.partition("=")
        report = Path(folder) / "report.json"
        if not name or not report.is_file():
            sys.exit(f"record columns: no report for '{entry}'")
        verdict = json.loads(report.read_text()).get("verdict")
        if not verdict:
            sys.exit(f"record columns: {report} gives no verdict")
        verdicts[name] = str(verdict).split()[0]
        print(f"record columns: {name} {verdicts[name]} at {args.commit}")

    # Give every row of those runs the commit and the verdict, and keep the rest.
    with args.record.open() as text:
        rows = list(csv.reader(text))
    header = rows[0][:3] + ["commit", "verdict"]
    if rows[0][:3] != ["name", "figure", "value"]:
        sys.exit(f"record columns: {args.record} does not start with name,figure,value")
    table = [header]
    for row in rows[1:]:
        row = (row + ["", ""])[:5]
        if row[0] in verdicts:
            row[3], row[4] = args.commit, verdicts[row[0]]
        table.append(row)
    missing = set(verdicts) - {row[0] for row in table[1:]}
    if missing:
        sys.exit(f"record columns: no rows for {', '.join(sorted(missing))} in {args.record}")
    with args.record.open("w", newline="") as text:
        csv.writer(text, lineterminator="\n").writerows(table)
    print(f"record columns: wrote {args.record}")


if __name__ == "__main__":
    main()
