#!/usr/bin/env python3
"""Outlines of the partitions and the top from the synthesized area"""

import argparse
import math
import os
import re

from count_cells import cell_sizes, instances

SITE = 0.054
ROW = 0.27
MARGIN = 0.54
TAP_DISTANCE = 25.0
TAP_AREA = 0.108 * 0.27


def settings(path):
    values = {}
    with open(path) as text:
        joined = text.read().replace("\\\n", " ")
    for line in joined.splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = " ".join(match.group(2).split())
    return values


def on_grid(value, step):
    """The first point of a grid from the core's corner at or past value"""
    return round(MARGIN + math.ceil(round((value - MARGIN) / step, 6)) * step, 3)


def needed_area(netlist, sizes):
    """Cells with their scan twins, and macros, in um2"""
    cells, _ = instances(netlist)
    cell_area = 0.0
    macro_area = 0.0
    for cell, count in cells.items():
        if cell not in sizes:
            continue
        swap = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
        area = sizes[f"SDFHx{swap.group(1)}_ASAP7_75t_{swap.group(2)}"] if swap else sizes[cell]
        if cell.startswith("fakeregfile"):
            macro_area += area * count
        else:
            cell_area += area * count
    return cell_area, macro_area


def core_width(area, target, rows):
    """Core width for the target share, taps counted"""
    width = area / target / (rows * ROW)
    taps = rows * (2 + math.floor(width / TAP_DISTANCE)) * TAP_AREA
    width = (area + taps) / target / (rows * ROW)
    return math.ceil(width / SITE) * SITE, taps


def outline(blocks, top, height, kept=None):
    """Partition widths and places, and the top's outline, for one partition height

    kept gives a partition's core width in sites where it is held."""
    rows = round((height - 2 * MARGIN) / ROW)
    widths = {}
    for name, (area, target) in blocks.items():
        if kept and name in kept:
            width = kept[name] * SITE
            taps = rows * (2 + math.floor(width / TAP_DISTANCE)) * TAP_AREA
        else:
            width, taps = core_width(area, target, rows)
        widths[name] = (round(width + 2 * MARGIN, 3), taps, width, rows)
    y = on_grid(float(top["SOUTH_STRIP"]), ROW)
    x = on_grid(float(top["EDGE_MARGIN"]), SITE)
    channel = float(top["PARTITION_CHANNEL"])
    places = []
    for entry in top["PARTITION_ORDER"].split():
        instance, design, orient = entry.split(":")
        places.append((instance, x, y, orient))
        x = on_grid(x + widths[design][0] + channel, SITE)
    die_width = round(on_grid(x - channel + float(top["EDGE_MARGIN"]) - MARGIN, SITE) + MARGIN, 3)
    die_height = round(on_grid(y + height + float(top["NORTH_CHANNEL"]) - MARGIN, ROW) + MARGIN, 3)
    return widths, places, die_width, die_height


def write(path, lines):
    text = "".join(line + "\n" for line in lines)
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", required=True, help="the top's config.mk")
    parser.add_argument("partitions", nargs="+", help="NAME=CONFIG:NETLIST")
    args = parser.parse_args()
    sizes = cell_sizes(args.platform)
    top = settings(args.top)

    blocks = {}
    for entry in args.partitions:
        name, files = entry.split("=")
        config, netlist = files.split(":")
        cell_area, macro_area = needed_area(netlist, sizes)
        target = float(settings(config)["START_UTILIZATION"]) / 100.0
        blocks[name] = (cell_area + macro_area, target)
        print(f"{name}: cells {cell_area:.1f} um2 with scan twins, macros {macro_area:.1f} um2, {100 * target:.0f}% at the start")

    # A held outline: each partition's core in sites, and the rows of all.
    kept = None
    if top.get("KEPT_PARTITION_SITES"):
        kept = {name: int(sites) for name, sites in (entry.split(":") for entry in top["KEPT_PARTITION_SITES"].split())}
        if set(kept) != set(blocks):
            raise SystemExit(f"floorplan sizes: KEPT_PARTITION_SITES names {sorted(kept)}, not {sorted(blocks)}")
        rows = int(top["KEPT_PARTITION_ROWS"])
        print(f"outline held: {', '.join(f'{name} {sites} sites' for name, sites in kept.items())}, {rows} rows")
    else:
        # The tallest partition height, on the row grid, that keeps the top at
        # least as wide as the aspect ratio asks; SRAM columns set the least.
        aspect = float(top["ASPECT_RATIO"])
        rows = math.ceil((float(top["LEAST_PARTITION_HEIGHT"]) - 2 * MARGIN) / ROW)
        while True:
            _, _, die_width, die_height = outline(blocks, top, (rows + 1) * ROW + 2 * MARGIN)
            if die_width < aspect * die_height:
                break
            rows += 1
    height = round(rows * ROW + 2 * MARGIN, 3)
    widths, places, die_width, die_height = outline(blocks, top, height, kept)

    for name, (width, taps, core, rows) in widths.items():
        area = blocks[name][0]
        print(f"{name}: core {core:.3f} x {rows * ROW:.2f} um ({round(core / SITE)} sites, {rows} rows), taps {taps:.1f} um2, "
              f"{100 * (area + taps) / (core * rows * ROW):.1f}% at the start")
        print(f"{name}: outline {width:.3f} x {height:.3f} um")
        write(f"{args.build}/{name}/sizes.mk", [
            f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}",
            f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {width - MARGIN:.3f} {height - MARGIN:.3f}",
        ])
    print(f"rx_pma: outline {die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.2f} to 1")
    for instance, x, y, orient in places:
        print(f"rx_pma: {instance} at {x:.3f} {y:.3f} {orient}")
    write(f"{args.build}/rx_pma/sizes.mk", [
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {die_width - MARGIN:.3f} {die_height - MARGIN:.3f}",
        "export PARTITION_PLACES = " + " ".join(f"{i}:{x:.3f}:{y:.3f}:{o}" for i, x, y, o in places),
    ])


if __name__ == "__main__":
    main()
