#!/usr/bin/env python3
"""Pin order of a level against its pin-order file"""

import argparse
import os
import re
import sys

from check_floorplan import MACRO_SIZES, Layout, expand, read_lef_sizes

# Pins may leave their window by the snap to a track and one step past a
# taken track.
TOLERANCE_UM = 0.5


def neighbors_order():
    """The south edge of the top in the order of the SerDes wrapper and the RS-FEC"""
    names = []
    for lane in range(4):
        names += [f"serdes_data[{bit}]" for bit in range(128 * lane, 128 * lane + 128)] + [f"serdes_valid[{lane}]"]
    for group in range(8):
        names += [f"pcs_data[{bit}]" for bit in range(100 * group, 100 * group + 100)] + [f"pcs_valid[{group}]"]
    for lane in range(4, 8):
        names += [f"serdes_data[{bit}]" for bit in range(128 * lane, 128 * lane + 128)] + [f"serdes_valid[{lane}]"]
    return names


def place_of(expression, values):
    """A place of the pin-order file in um, from the die and the partitions"""
    text = re.sub(r"\$(left|right)\((\w+)\)", lambda match: repr(values[f"{match.group(1)}:{match.group(2)}"]), expression)
    text = re.sub(r"\$(width|height)", lambda match: repr(values[match.group(1)]), text)
    if not re.fullmatch(r"[\d.+\-*/() ]+", text):
        raise ValueError(f"cannot evaluate {expression}")
    return eval(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--def", dest="layout", help="default: the final layout, else the placed one")
    parser.add_argument("--pins", help="default: flow/pins/LEVEL.csv")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition that the level places")
    args = parser.parse_args()

    layout_path = args.layout
    if layout_path is None:
        final = os.path.join("build", args.level, "final", f"{args.level}.def")
        layout_path = final if os.path.isfile(final) else os.path.join("build", args.level, "placed.def")
    pins_path = args.pins or os.path.join("flow", "pins", f"{args.level}.csv")
    for path in [layout_path, pins_path] + args.lef:
        if not os.path.isfile(path):
            print(f"pin order: FAIL no file {path}")
            return 1
    faults = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            faults.append(text)

    # die and partition edges that the file's places name
    print(f"pin order: {args.level} in {layout_path} against {pins_path}")
    layout = Layout(layout_path)
    for lef in args.lef:
        read_lef_sizes(lef)
    x0, y0, x1, y1 = layout.die
    values = {"width": x1 - x0, "height": y1 - y0}
    for name, (master, x, y, orient, status) in layout.components.items():
        if master in MACRO_SIZES:
            values[f"left:{name}"] = x - x0
            values[f"right:{name}"] = x - x0 + MACRO_SIZES[master][0]

    # groups of the file
    groups = []
    with open(pins_path) as order:
        next(order)
        for line in order:
            if line.strip():
                edge, start, end, layers, words = line.rstrip("\n").split(",")
                groups.append((edge, place_of(start, values), place_of(end, values), expand(words)))

    # Each group lies in its window, in the file's order.
    for edge, start, end, names in groups:
        places = []
        outside = []
        for name in names:
            _, location, _ = layout.pins.get(name, ([], None, ""))
            if location is None:
                outside.append(name)
                continue
            along = (location[0] - x0) if edge in ("south", "north") else (location[1] - y0)
            places.append(along)
            if not start - TOLERANCE_UM <= along <= end + TOLERANCE_UM:
                outside.append(name)
        check(not outside, f"{len(names)} pins of the {edge} edge within {start:.2f} to {end:.2f} um"
              + (f", not {outside[:3]}" if outside else ""))
        check(places == sorted(places), f"{len(names)} pins of the {edge} edge in the file's order")

    # Groups whose windows do not overlap follow each other along the edge.
    for edge in ("south", "north", "west", "east"):
        on_edge = [group for group in groups if group[0] == edge]
        for first, second in zip(on_edge, on_edge[1:]):
            if first[2] < second[1]:
                last = max(pin_place(layout, name, edge) for name in first[3])
                following = min(pin_place(layout, name, edge) for name in second[3])
                check(last < following, f"{edge} edge: {first[3][0]} group ends before {second[3][0]} group begins")

    # The top's south edge follows the neighbors' order from west to east.
    if args.level == "rx_pma":
        south = [name for group in groups if group[0] == "south" for name in group[3]]
        check(south == neighbors_order(), "the south edge of the file is in the SerDes and RS-FEC neighbors' order")

    if faults:
        print(f"pin order: FAIL {args.level}: {len(faults)} checks fail")
        return 1
    print(f"pin order: {args.level} passes")
    return 0


def pin_place(layout, name, edge):
    _, location, _ = layout.pins.get(name, ([], (float("inf"), float("inf")), ""))
    return location[0] if edge in ("south", "north") else location[1]


if __name__ == "__main__":
    sys.exit(main())
