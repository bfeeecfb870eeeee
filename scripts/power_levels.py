#!/usr/bin/env python3
"""Clock power of every level by class"""

import argparse
import collections
import json
import os
import re
import sys

from power_trace import TOLERANCE_UW, TraceFailure, fail, read_table

CLOCK_CLASSES = ["leaf buffers", "trunk", "feeds and chains", "clock gates", "wire"]
CLASSES = CLOCK_CLASSES + ["register clock pins"]
GROUPS = {"clock": "clock_power_mw", "sequential": "sequential_power_mw"}

# Designed chains and pads, which count with the feeds whatever they reach.
# Release 1.3 put a pad buffer in front of each partition's root.
CHAINS = [
    (r"clock_pad_buffer_", "pads"),
    (r"sram_clock_buffer_", "SRAM branches"),
    (r"crossbar_clock_delay_", "crossbar chain"),
    (r"u_pair_\d+_clock_delay_", "slice chains"),
]


def reach(cells):
    """For each clock cell, whether it reaches register clock pins and which
    macros it reaches, through the cells that it drives."""
    children = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["kind"] in ("buffer", "gate"):
            children[cell["driver"]].append(name)
        elif cell["kind"] == "macro":
            for driver in cell["driver"].split(","):
                children[driver].append(name)
    found = {}

    def visit(name):
        if name not in found:
            cell = cells[name]
            if cell["kind"] == "macro":
                found[name] = (False, {cell["cell"]})
            else:
                registers, macros = cell["sinks"] > 0, set()
                for child in children[name]:
                    child_registers, child_macros = visit(child)
                    registers = registers or child_registers
                    macros |= child_macros
                found[name] = (registers, macros)
        return found[name]

    for name, cell in cells.items():
        if cell["kind"] in ("buffer", "gate"):
            visit(name)
    return found


def clock_class(name, cell, reached):
    if cell["kind"] == "gate":
        return "clock gates", cell["clock"]
    for pattern, detail in CHAINS:
        if re.match(pattern, name):
            return "feeds and chains", detail
    registers, macros = reached[name]
    if not registers and macros:
        return "feeds and chains", "feed to " + " and ".join(sorted(macros))
    if not registers:
        return "trunk", "reaching no clock pin"
    if cell["sinks"] > 0:
        return "leaf buffers", cell["clock"]
    return "trunk", cell["clock"]


def classify(cells):
    """Power of each class and its parts: cell count, internal, switching and
    leakage in uW. A clock cell's switching splits between the pins that its
    net drives and the net's wire, by their capacitance."""
    rows = {name: collections.defaultdict(collections.Counter) for name in CLASSES + ["registers, other"]}
    reached = reach(cells)
    for name, cell in cells.items():
        if cell["kind"] in ("buffer", "gate"):
            group, detail = clock_class(name, cell, reached)
            load = cell["pin_cap_ff"] + cell["wire_cap_ff"]
            if load > 0:
                wire = cell["switching_uw"] * cell["wire_cap_ff"] / load
            elif cell["switching_uw"] > 0:
                fail(f"{name} switches {cell['switching_uw']:.4f} uW into no load")
            else:
                wire = 0.0
            row = rows[group][detail]
            row["cells"] += 1
            row["internal"] += cell["internal_uw"]
            row["switching"] += cell["switching_uw"] - wire
            row["leakage"] += cell["leakage_uw"]
            rows["wire"]["at " + group]["switching"] += wire
        elif cell["kind"] == "register":
            row = rows["register clock pins"][cell["clock"]]
            row["cells"] += 1
            row["internal"] += cell["clock_pin_uw"]
            row = rows["registers, other"][cell["clock"]]
            row["cells"] += 1
            row["internal"] += cell["internal_uw"] - cell["clock_pin_uw"]
            row["switching"] += cell["switching_uw"]
            row["leakage"] += cell["leakage_uw"]
    return rows


def power(parts):
    return sum(part["internal"] + part["switching"] + part["leakage"] for part in parts)


def cells_of(parts):
    return sum(part["cells"] for part in parts)


def clock_group(rows):
    return [part for name in CLOCK_CLASSES for part in rows[name].values()]


def check_level(label, level, totals, rows, report):
    """The classes must add up to the sign-off's clock group, and the
    registers to its sequential group."""
    try:
        with open(report) as handle:
            content = json.load(handle)
        figures = content["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no figures in {report}: {error}")
    if content.get("top") != level:
        fail(f"{report} is the report of {content.get('top')}")
    sums = {"clock": power(clock_group(rows)),
            "sequential": power(rows["register clock pins"].values()) + power(rows["registers, other"].values())}
    for group, figure in GROUPS.items():
        if figure not in figures:
            fail(f"{report} lacks {figure}")
        signoff = 1000.0 * float(figures[figure])
        if abs(sums[group] - signoff) > TOLERANCE_UW or abs(totals[group] - signoff) > TOLERANCE_UW:
            fail(f"{group} group: the classes add up to {sums[group]:.1f} uW, the timer gives "
                 f"{totals[group]:.1f} uW, the sign-off {signoff:.1f} uW")
        print(f"power trace: {label} {level} {group} group {sums[group]:.1f} uW by class, "
              f"sign-off {signoff:.1f} uW, agree")


def read_build(label, traces, signoff, levels):
    """Each level's classes and macros, or the failures met on the way."""
    build, failures = {}, []
    for level in levels:
        table = os.path.join(traces, level, "power_trace.tsv")
        print(f"power trace: reading {table}")
        try:
            totals, cells = read_table(table)
            rows = classify(cells)
            check_level(label, level, totals, rows, os.path.join(signoff, level, "report.json"))
        except TraceFailure as failure:
            print(f"power trace: FAIL {label} {level}: {failure}")
            failures.append(level)
            continue
        macros = collections.Counter(cell["cell"] for cell in cells.values() if cell["kind"] == "macro")
        build[level] = (rows, macros)
    return build, failures


def weights(build):
    """How often each level stands in the others: the slices four times in
    the top. A level that no other holds counts once."""
    placed = collections.Counter()
    for rows, macros in build.values():
        placed.update(macros)
    return {level: placed[level] or 1 for level in build}


def add_up(build):
    counts = weights(build)
    rows = {name: collections.defaultdict(collections.Counter) for name in CLASSES}
    for level, (level_rows, macros) in build.items():
        for name in CLASSES:
            for detail, part in level_rows[name].items():
                for key, value in part.items():
                    rows[name][detail][key] += counts[level] * value
    title = " + ".join(f"{counts[level]} x {level}" if counts[level] > 1 else level for level in build)
    return title, rows


def shown(name, details):
    return name == "feeds and chains" or name == "wire" or len(details) > 1


def print_level(title, rows):
    print(f"\n{title} (uW)")
    print(f"  {'class':34s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")

    def line(name, parts, counted=True):
        total = collections.Counter()
        for part in parts:
            total.update(part)
        cells = f"{total['cells']:6d}" if counted else f"{'-':>6s}"
        print(f"  {name:34s} {cells} {total['internal']:9.1f} {total['switching']:9.1f} "
              f"{total['leakage']:8.2f} {power(parts):8.1f}")

    for name in CLASSES:
        line(name, rows[name].values(), name != "wire")
        if shown(name, rows[name]):
            for detail in sorted(rows[name]):
                line("  " + detail, [rows[name][detail]], name != "wire")
        if name == "wire":
            line("clock group", clock_group(rows))
    line("clock power", [part for name in CLASSES for part in rows[name].values()], False)
    line("registers, other", rows["registers, other"].values())


def print_change(title, labels, builds):
    print(f"\n{title} (uW)")
    header = "".join(f" {label:>10s} {'cells':>6s}" for label in labels)
    print(f"  {'class':34s}{header}" + (f" {'change':>8s}" if len(builds) > 1 else ""))

    def line(name, parts_by_build, counted=True):
        figures = [power(parts) for parts in parts_by_build]
        text = "".join(f" {figure:10.1f} " + (f"{cells_of(parts):6d}" if counted else f"{'-':>6s}")
                       for figure, parts in zip(figures, parts_by_build))
        change = f" {figures[-1] - figures[0]:+8.1f}" if len(figures) > 1 else ""
        print(f"  {name:34s}{text}{change}")

    for name in CLASSES:
        line(name, [list(rows[name].values()) for rows in builds], name != "wire")
        details = set()
        for rows in builds:
            details |= set(rows[name])
        if shown(name, details):
            for detail in sorted(details):
                line("  " + detail, [[rows[name][detail]] if detail in rows[name] else [] for rows in builds],
                     name != "wire")
        if name == "wire":
            line("clock group", [clock_group(rows) for rows in builds])
    line("clock power", [[part for name in CLASSES for part in rows[name].values()] for rows in builds], False)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--levels", required=True, help="the levels by name")
    parser.add_argument("--after", nargs=3, required=True, metavar=("LABEL", "TRACES", "SIGNOFF"),
                        help="a build's label, the folder of its traces by level, and its sign-off folder")
    parser.add_argument("--before", nargs=3, metavar=("LABEL", "TRACES", "SIGNOFF"), help="an earlier build")
    args = parser.parse_args()
    levels = args.levels.split()

    runs = [("before", args.before), ("after", args.after)] if args.before else [("after", args.after)]
    builds, failed = {}, 0
    for tag, (label, traces, signoff) in runs:
        build, failures = read_build(tag, traces, signoff, levels)
        builds[tag] = build
        failed += len(failures)
    if failed:
        print(f"power trace: FAIL {failed} of {len(levels) * len(runs)} level traces")
        sys.exit(1)

    print()
    for tag, (label, traces, signoff) in runs:
        print(f"{tag}: {label}")
    for tag, build in builds.items():
        for level, (rows, macros) in build.items():
            print_level(f"{level}, {tag}", rows)
    tags = list(builds)
    if len(tags) > 1:
        for level in levels:
            print_change(level, tags, [builds[tag][level][0] for tag in tags])
    totals = [add_up(builds[tag]) for tag in tags]
    print_change(f"all levels, {totals[-1][0]}", tags, [rows for title, rows in totals])
    if len(totals) > 1 and totals[0][0] != totals[-1][0]:
        print(f"  note that the builds hold the levels in other numbers: {totals[0][0]} before")


if __name__ == "__main__":
    main()
