#!/usr/bin/env python3
"""Congestion map of a global route"""

import argparse
import re
import struct
import sys
import zlib


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read each congested gcell: direction, capacity and usage.
    entry = re.compile(r"violation type: (Horizontal|Vertical) congestion\s+srcs:[^\n]*\n\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(args.report) as text:
        report = text.read()
    cells = entry.findall(report)
    listed = report.count("violation type:")
    if listed != len(cells):
        sys.exit(f"congestion map: read {len(cells)} of {listed} entries of {args.report}")
    print(f"congestion map: {len(cells)} congested gcell edges in {args.report}")

    # Shade red for vertical and blue for horizontal overflow, full at 50% over capacity.
    width = int(args.die[0] * args.scale) + 1
    height = int(args.die[1] * args.scale) + 1
    red = [[0.0] * width for _ in range(height)]
    blue = [[0.0] * width for _ in range(height)]
    for direction, capacity, usage, _, x0, y0, x1, y1 in cells:
        share = min(1.0, (int(usage) - int(capacity)) / max(1, int(capacity)) / 0.5)
        layer = red if direction == "Vertical" else blue
        for y in range(int(float(y0) * args.scale), min(height, int(float(y1) * args.scale) + 1)):
            for x in range(int(float(x0) * args.scale), min(width, int(float(x1) * args.scale) + 1)):
                layer[height - 1 - y][x] = max(layer[height - 1 - y][x], 0.25 + 0.75 * share)
    pixels = []
    for y in range(height):
        row = []
        for x in range(width):
            if x in (0, width - 1) or y in (0, height - 1):
                row.append((0, 0, 0))
                continue
            r, b = red[y][x], blue[y][x]
            row.append((255 - int(255 * b), 255 - int(255 * max(r, b)), 255 - int(255 * r)))
        pixels.append(row)
    write_png(args.output, pixels, width, height)
    print(f"congestion map: wrote {args.output} ({width} x {height} pixels)")


if __name__ == "__main__":
    main()
