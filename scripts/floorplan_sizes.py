#!/usr/bin/env python3
"""Outline of a level from its synthesized area"""

import argparse
import math
import re

from count_cells import cell_sizes, instances

SITE = 0.054
ROW = 0.27
MARGIN = 0.54
TAP_DISTANCE = 25.0


def settings(path):
    values = {}
    with open(path) as text:
        joined = text.read().replace("\\\n", " ")
    for line in joined.splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = " ".join(match.group(2).split())
    return values


def partition(args):
    config = settings(args.config)
    sizes = cell_sizes(args.platform)
    cells, _ = instances(args.netlist)
    height = float(config["DIE_HEIGHT"])
    target = float(config["START_UTILIZATION"]) / 100.0

    # cells after the scan swap, and macros
    cell_area = 0.0
    macro_area = 0.0
    for cell, count in cells.items():
        if cell not in sizes:
            continue
        area = sizes[cell] * count
        swap = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
        if swap:
            area = sizes[f"SDFHx{swap.group(1)}_ASAP7_75t_{swap.group(2)}"] * count
        if cell.startswith("fakeregfile"):
            macro_area += area
        else:
            cell_area += area

    # taps: an end cap at each end of a row and one every 25 um
    rows = round((height - 2 * MARGIN) / ROW)
    tap_area = sizes["TAPCELL_ASAP7_75t_L"]
    core_height = rows * ROW
    width = (cell_area + macro_area) / target / core_height
    taps = rows * (2 + math.floor(width / TAP_DISTANCE)) * tap_area
    width = (cell_area + macro_area + taps) / target / core_height
    sites = math.ceil(width / SITE)
    core_width = sites * SITE
    die_width = core_width + 2 * MARGIN
    share = 100.0 * (cell_area + macro_area + taps) / (core_width * core_height)

    print(f"{args.level}: cells {cell_area:.1f} um2, taps {taps:.1f} um2, macros {macro_area:.1f} um2")
    print(f"{args.level}: core {core_width:.3f} x {core_height:.2f} um ({sites} sites, {rows} rows), {share:.1f}% at the start")
    print(f"{args.level}: outline {die_width:.3f} x {height:.2f} um")
    with open(args.output, "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {height:.3f}\n")
        out.write(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {die_width - MARGIN:.3f} {height - MARGIN:.3f}\n")
        out.write(f"export DIE_WIDTH = {die_width:.3f}\n")


def top(args):
    config = settings(args.config)
    blocks = {}
    for path in args.partitions:
        values = settings(path)
        name = re.search(r"/([^/]+)/sizes\.mk$", path).group(1)
        blocks[name] = float(values["DIE_WIDTH"]), float(values["DIE_AREA"].split()[3])
    edge = float(config["EDGE_MARGIN"])
    channel = float(config["PARTITION_CHANNEL"])
    south = float(config["SOUTH_STRIP"])
    north = float(config["NORTH_CHANNEL"])

    # Partitions west to east, on the top's site and row grid.
    def on_sites(value):
        return round(MARGIN + math.ceil(round((value - MARGIN) / SITE, 6)) * SITE, 3)

    def on_rows(value):
        return round(MARGIN + math.ceil(round((value - MARGIN) / ROW, 6)) * ROW, 3)

    order = config["PARTITION_ORDER"].split()
    y = on_rows(south)
    x = on_sites(edge)
    places = []
    for entry in order:
        instance, design, orient = entry.split(":")
        width, height = blocks[design]
        places.append((instance, x, y, orient))
        x = on_sites(x + width + channel)
    die_width = round(on_sites(x - channel + edge - MARGIN) + MARGIN, 3)
    tallest = max(height for _, height in blocks.values())
    die_height = round(on_rows(y + tallest + north - MARGIN) + MARGIN, 3)

    print(f"{args.level}: outline {die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.2f} to 1")
    with open(args.output, "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {die_width - MARGIN:.3f} {die_height - MARGIN:.3f}\n")
        out.write(f"export DIE_WIDTH = {die_width:.3f}\n")
        out.write("export PARTITION_PLACES = " + " ".join(f"{i}:{x:.3f}:{y:.3f}:{o}" for i, x, y, o in places) + "\n")
        for instance, x, y, orient in places:
            print(f"{args.level}: {instance} at {x:.3f} {y:.3f} {orient}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--config", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--platform")
    parser.add_argument("--partitions", nargs="*")
    args = parser.parse_args()
    if args.partitions:
        top(args)
    else:
        partition(args)


if __name__ == "__main__":
    main()
