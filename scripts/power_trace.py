#!/usr/bin/env python3
"""Clock and register power of the top by class"""

import argparse
import collections
import csv
import json
import re
import sys

COLUMNS = ["kind", "name", "cell", "clock", "internal_uw", "switching_uw", "leakage_uw", "clock_pin_uw",
           "input_slew_ps", "data_slew_ps", "driver", "pin_cap_ff", "wire_cap_ff", "loads", "activity", "buffers",
           "buffer_power_uw", "sinks", "macro_cap_ff", "output_slew_ps"]
NUMBERS = COLUMNS[4:10] + COLUMNS[11:]
GROUPS = {"clock": "clock_power_mw", "sequential": "sequential_power_mw"}
# agreement with the sign-off's group figures, in microwatts
TOLERANCE_UW = 1.0
CLOCK_SLEW_BINS = [12.0, 14.0, 16.0, 18.0]
DATA_SLEW_BINS = [10.0, 15.0, 20.0, 30.0]


class TraceFailure(Exception):
    pass


def fail(text):
    raise TraceFailure(text)


def read_table(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"no table: {error}")
    totals, cells = {}, {}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != COLUMNS:
            fail(f"{path} lacks the trace's columns")
        for number, row in enumerate(reader, 2):
            try:
                if row[0] == "total":
                    totals[row[1]] = float(row[4])
                elif row[0] in ("buffer", "gate", "macro", "register") and len(row) == len(COLUMNS):
                    cell = dict(zip(COLUMNS, row))
                    for column in NUMBERS:
                        cell[column] = float(cell[column])
                    cells[cell["name"]] = cell
                else:
                    raise ValueError(row[0])
            except (IndexError, ValueError):
                fail(f"unparsed line {number} of {path}")
    if set(totals) != set(GROUPS) or not cells:
        fail(f"{path} lacks the group totals or the cells")
    return totals, cells


def check_totals(label, totals, cells, report):
    try:
        with open(report) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no figures in {report}: {error}")
    kinds = {"clock": ("buffer", "gate"), "sequential": ("register",)}
    for group, figure in GROUPS.items():
        if figure not in figures:
            fail(f"{report} lacks {figure}")
        signoff = 1000.0 * float(figures[figure])
        listed = sum(cell["internal_uw"] + cell["switching_uw"] + cell["leakage_uw"]
                     for cell in cells.values() if cell["kind"] in kinds[group])
        if abs(totals[group] - signoff) > TOLERANCE_UW or abs(listed - signoff) > TOLERANCE_UW:
            fail(f"{label} {group} group: {totals[group]:.1f} uW in the timer, {listed:.1f} uW listed, "
                 f"{signoff:.1f} uW at sign-off")
        print(f"power trace: {label} {group} group {listed:.1f} uW, sign-off {signoff:.1f} uW, agree")


def clock_classes(cells):
    """Sort the clock cells into gates, leaf buffers, trunk buffers and the
    buffers that feed partition clock pins alone."""
    children = collections.defaultdict(list)
    for cell in cells.values():
        if cell["kind"] in ("buffer", "gate"):
            children[cell["driver"]].append(cell["name"])

    def reaches_registers(name):
        cell = cells[name]
        return cell["sinks"] > 0 or any(reaches_registers(child) for child in children[name])

    classes = {}
    for name, cell in cells.items():
        if cell["kind"] == "gate":
            classes[name] = "clock gates"
        elif cell["kind"] != "buffer":
            continue
        elif not reaches_registers(name):
            classes[name] = "partition clock feed"
        elif cell["sinks"] > 0 or cell["macro_cap_ff"] > 0:
            classes[name] = "leaf buffers"
        else:
            classes[name] = "root and trunk buffers"
        if cell["clock"] != "clk" and name in classes and classes[name] != "clock gates":
            classes[name] = f"{cell['clock']} tree"
    return classes


SECTIONS = ["clock", "registers", "registers by clock pin slew", "registers by data pin slew"]


def module(name):
    if name.startswith("spare_"):
        return "spare flip-flops"
    head = re.split(r"[./\[]", name)[0]
    return head if head.startswith("u_") and head != name else "reset and top registers"


def bin_label(value, bins):
    edges = [0.0] + bins
    for index, (low, high) in enumerate(zip(edges, bins)):
        if value < high:
            return f"{index} {low:.0f} to {high:.0f} ps"
    return f"{len(bins)} {bins[-1]:.0f} ps and over"


def summarize(cells):
    """Figures of each class: clock cells by tree class, registers by module
    and by the slew at their clock and data pins."""
    rows = {section: collections.defaultdict(collections.Counter) for section in SECTIONS}

    def add(section, key, cell):
        row = rows[section][key]
        row["count"] += 1
        row["internal"] += cell["internal_uw"]
        row["clock pin"] += cell["clock_pin_uw"]
        row["switching"] += cell["switching_uw"]
        row["leakage"] += cell["leakage_uw"]
        row["pin cap"] += cell["pin_cap_ff"]
        row["wire cap"] += cell["wire_cap_ff"]
        row["input slew"] += cell["input_slew_ps"]
        row["data slew"] += cell["data_slew_ps"]
        row["partition cap"] += cell["macro_cap_ff"]
        if cell["macro_cap_ff"] > 0:
            share = cell["macro_cap_ff"] / (cell["pin_cap_ff"] + cell["wire_cap_ff"])
            row["partition switching"] += cell["switching_uw"] * share
        row["cell " + cell["cell"]] += 1

    classes = clock_classes(cells)
    for name, cell in cells.items():
        if cell["kind"] == "macro":
            continue
        if cell["kind"] == "register":
            add("registers", module(name), cell)
            add("registers by clock pin slew", bin_label(cell["input_slew_ps"], CLOCK_SLEW_BINS), cell)
            add("registers by data pin slew", bin_label(cell["data_slew_ps"], DATA_SLEW_BINS), cell)
        else:
            add("clock", classes[name], cell)
    return rows


def total(row):
    return row["internal"] + row["switching"] + row["leakage"]


def sizes(row):
    return ", ".join(f"{count} {cell[5:].split('_ASAP7')[0]}" for cell, count in sorted(row.items())
                     if cell.startswith("cell "))


def label(key):
    return key.split(" ", 1)[1] if key[0].isdigit() else key


def print_summary(title, rows):
    print(f"\n{title} (power in uW, load in fF at the cells' outputs, mean slew in ps)")
    print(f"  {'clock cells':30s} {'count':>6s} {'internal':>9s} {'switching':>9s} {'total':>8s} "
          f"{'pin cap':>8s} {'wire cap':>8s} {'in slew':>7s}  cells")
    for key, row in sorted(rows["clock"].items()):
        print(f"  {key:30s} {row['count']:6d} {row['internal']:9.1f} {row['switching']:9.1f} {total(row):8.1f} "
              f"{row['pin cap']:8.0f} {row['wire cap']:8.0f} {row['input slew'] / row['count']:7.1f}  {sizes(row)}")
    feed = sum(row["partition switching"] for row in rows["clock"].values())
    cap = sum(row["partition cap"] for row in rows["clock"].values())
    print(f"  partition clock pins: {cap:.2f} fF, {feed:.1f} uW of the clock cells' switching")
    for section in SECTIONS[1:]:
        print(f"  {section:30s} {'count':>6s} {'internal':>9s} {'clk pin':>9s} {'switching':>9s} {'total':>8s} "
              f"{'pin cap':>8s} {'wire cap':>8s} {'CLK':>5s} {'D':>5s}  cells")
        for key, row in sorted(rows[section].items()):
            print(f"  {label(key):30s} {row['count']:6d} {row['internal']:9.1f} {row['clock pin']:9.1f} "
                  f"{row['switching']:9.1f} {total(row):8.1f} {row['pin cap']:8.0f} {row['wire cap']:8.0f} "
                  f"{row['input slew'] / row['count']:5.1f} {row['data slew'] / row['count']:5.1f}  {sizes(row)}")


def print_change(before_rows, after_rows):
    print("\nchange by class (uW)")
    print(f"  {'class':40s} {'before':>8s} {'after':>8s} {'change':>8s} {'internal':>9s} {'clk pin':>8s} "
          f"{'switching':>9s} {'count':>6s}")
    for section in SECTIONS:
        before, after = before_rows[section], after_rows[section]
        print(f"  {section}")
        for key in sorted(set(before) | set(after)):
            old, new = before.get(key, collections.Counter()), after.get(key, collections.Counter())
            print(f"    {label(key):38s} {total(old):8.1f} {total(new):8.1f} {total(new) - total(old):+8.1f} "
                  f"{new['internal'] - old['internal']:+9.1f} {new['clock pin'] - old['clock pin']:+8.1f} "
                  f"{new['switching'] - old['switching']:+9.1f} {new['count'] - old['count']:+6d}")
        old = sum(total(row) for row in before.values())
        new = sum(total(row) for row in after.values())
        print(f"    {'all':38s} {old:8.1f} {new:8.1f} {new - old:+8.1f}")


def print_register_change(before, after):
    """Register by register: sizes, activity, and the switching change by
    whether a buffer stood at the register's output in either build."""
    common = [name for name in after if after[name]["kind"] == "register" and name in before]
    resized = [name for name in common if before[name]["cell"] != after[name]["cell"]]
    moved = [name for name in common if abs(before[name]["activity"] - after[name]["activity"])
             > 1e-3 * max(before[name]["activity"], 1.0)]
    print(f"\nregisters: {len(common)} in both, {len(resized)} of another cell, "
          f"{len(moved)} with another output activity")
    groups = collections.OrderedDict()
    for name in sorted(common, key=module):
        old, new = before[name], after[name]
        key = (module(name), "buffered" if old["buffers"] else "direct", "buffered" if new["buffers"] else "direct")
        row = groups.setdefault(key, collections.Counter())
        row["count"] += 1
        row["before"] += old["switching_uw"]
        row["after"] += new["switching_uw"]
        row["wire before"] += old["wire_cap_ff"]
        row["wire after"] += new["wire_cap_ff"]
        row["pin before"] += old["pin_cap_ff"]
        row["pin after"] += new["pin_cap_ff"]
        row["buffer power"] += old["buffer_power_uw"]
    print("  switching at the register outputs, by output before and after (uW, fF)")
    print(f"  {'module':18s} {'output':20s} {'count':>6s} {'before':>8s} {'after':>8s} {'change':>8s} "
          f"{'wire cap':>17s} {'pin cap':>17s} {'buffers before':>14s}")
    for (name, old, new), row in groups.items():
        if row["count"] < 2 and abs(row["after"] - row["before"]) < 0.5:
            continue
        print(f"  {name:18s} {old + ' to ' + new:20s} {row['count']:6d} {row['before']:8.1f} {row['after']:8.1f} "
              f"{row['after'] - row['before']:+8.1f} {row['wire before']:8.0f} {row['wire after']:8.0f} "
              f"{row['pin before']:8.0f} {row['pin after']:8.0f} {row['buffer power']:14.1f}")


def trace(args):
    print(f"power trace: reading {args.table}")
    totals, cells = read_table(args.table)
    check_totals(args.label, totals, cells, args.report)
    rows = summarize(cells)
    if args.before:
        print(f"power trace: reading {args.before[0]}")
        before_totals, before_cells = read_table(args.before[0])
        check_totals(args.before_label, before_totals, before_cells, args.before[1])
        before_rows = summarize(before_cells)
        print_summary(args.before_label, before_rows)
    print_summary(args.label, rows)
    if args.before:
        print_change(before_rows, rows)
        print_register_change(before_cells, cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="power_trace.tsv of the build")
    parser.add_argument("report", help="the build's sign-off report.json of the top")
    parser.add_argument("--before", nargs=2, metavar=("TABLE", "REPORT"), help="an earlier build's table and report")
    parser.add_argument("--label", default="after")
    parser.add_argument("--before-label", default="before")
    try:
        trace(parser.parse_args())
    except TraceFailure as failure:
        print(f"power trace: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
