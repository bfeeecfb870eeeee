#!/usr/bin/env python3
"""Map of a level's spare cells over its partitions and macros"""

import argparse
import re
import sys

from congestion_map import write_png

COLORS = {
    "inv": (31, 119, 180), "nand2": (44, 160, 44), "nor2": (148, 103, 189),
    "aoi22": (140, 86, 75), "oai22": (227, 119, 194), "buf": (23, 190, 207),
    "tie": (127, 127, 127), "ff": (214, 39, 40),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="the level's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the partitions")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.layout).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def box(x0, y0, x1, y1, color):
        for row in range(max(0, int(y0 * args.scale)), min(height, int(y1 * args.scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                line[column] = color

    # Take each partition's size from its LEF.
    sizes = {}
    for path in args.lef:
        lef = open(path).read()
        for name, w, h in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S | re.M):
            sizes[name] = (float(w), float(h))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    spares = 0
    blocks = 0
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if not match:
            continue
        name, master, x, y = match.groups()
        x, y = int(x) / units, int(y) / units
        if master in sizes:
            w, h = sizes[master]
            box(x, y, x + w, y + h, (205, 205, 205))
            blocks += 1
        elif name.startswith("spare_"):
            kind = "ff" if name.startswith("spare_ff") and not name.endswith("_tie") else name.rsplit("_", 1)[-1]
            color = COLORS.get(kind, (0, 0, 0))
            box(x - 0.6, y - 0.6, x + 1.2, y + 1.2, color)
            spares += 1
    if spares == 0:
        sys.exit(f"spares map: FAIL no spare cell in {args.layout}")
    write_png(args.output, pixels, width, height)
    print(f"spares map: {spares} spare cells and {blocks} blocks of {args.layout} drawn in {args.output}")


if __name__ == "__main__":
    main()
