#!/usr/bin/env python3
"""Cell counts of a netlist"""

import collections
import glob
import re
import sys


def cell_sizes(platform):
    sizes = {}
    for lef in glob.glob(f"{platform}/lef/*.lef"):
        name = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def instances(netlist):
    modules = set()
    cells = collections.Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            words = line.split()
            if words and words[0] == "module":
                modules.add(re.split(r"[\s(]", words[1])[0])
                continue
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[match.group(1)] += 1
    return cells, modules


def main():
    netlist, platform = sys.argv[1], sys.argv[2]
    sizes = cell_sizes(platform)
    cells, modules = instances(netlist)
    print(f"counting cells of {netlist}")

    # library cells only; kept modules and boxes are counted apart
    total = 0
    area = 0.0
    flops = 0
    by_vt = collections.Counter()
    boxes = collections.Counter()
    for cell, count in cells.items():
        if cell not in sizes:
            boxes[cell] += count
            continue
        total += count
        area += sizes[cell] * count
        if re.match(r"(DFF|SDF|ASYNC)", cell):
            flops += count
        vt = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
        by_vt[vt.group(1) if vt else "macro"] += count

    print(f"cells {total}")
    print(f"area_um2 {area:.1f}")
    print(f"flops {flops}")
    for vt in ("L", "R", "SL", "macro"):
        share = 100.0 * by_vt[vt] / total if total else 0.0
        print(f"vt_{vt} {by_vt[vt]} {share:.1f}%")
    for box, count in sorted(boxes.items()):
        print(f"instances_of {box} {count}")


if __name__ == "__main__":
    main()
