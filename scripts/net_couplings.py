#!/usr/bin/env python3
"""Routed length and coupling of named nets"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def plain(name):
    return name.replace("\\", "")


def routed_lengths(path, wanted):
    """Length in um on each layer of the wanted nets' routes in a DEF file."""
    units = 1000.0
    lengths = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
                continue
            elif line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = plain(stripped.split()[1])
                text = []
                if name not in wanted:
                    name = None
            if name is None:
                continue
            text.append(stripped)
            if stripped.endswith(";"):
                layers = collections.Counter()
                for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", " ".join(text))[1:]:
                    fields = segment.split()
                    if not fields:
                        continue
                    last = None
                    for x, y in POINT.findall(segment):
                        x = last[0] if x == "*" else float(x)
                        y = last[1] if y == "*" else float(y)
                        if last is not None:
                            layers[fields[0]] += (abs(x - last[0]) + abs(y - last[1])) / units
                        last = (x, y)
                lengths[name] = layers
                name = None
    return lengths


def couplings(path, wanted):
    """Total, ground and coupled capacitance in fF of the wanted nets, and their neighbors."""
    names = {}
    result = {}
    net = None
    section = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                fields = line.split()
                section = fields[0]
                if section == "*D_NET":
                    name = plain(names.get(fields[1], fields[1]))
                    net = name if name in wanted else None
                    if net:
                        result[net] = {"total": float(fields[2]) * 1000, "ground": 0.0,
                                       "neighbors": collections.Counter()}
                elif section.startswith("*") and section[1:].isdigit() and len(fields) == 2:
                    names[fields[0]] = fields[1]
                continue
            if net is None or section != "*CAP":
                continue
            fields = line.split()
            if len(fields) == 3:
                result[net]["ground"] += float(fields[2]) * 1000
            elif len(fields) == 4:
                other = fields[2].rsplit(":", 1)[0]
                result[net]["neighbors"][plain(names.get(other, other))] += float(fields[3]) * 1000
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the level")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the same level")
    parser.add_argument("--neighbors", type=int, default=3)
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    wanted = {plain(net) for net in args.nets}
    print(f"net couplings: reading {args.layout} and {args.spef}", file=sys.stderr)
    lengths = routed_lengths(args.layout, wanted)
    capacitance = couplings(args.spef, wanted)

    missing = 0
    for net in args.nets:
        name = plain(net)
        if name not in lengths or name not in capacitance:
            print(f"{name}: FAIL not found in both files")
            missing += 1
            continue
        layers = lengths[name]
        cap = capacitance[name]
        coupled = sum(cap["neighbors"].values())
        share = 100 * coupled / cap["total"] if cap["total"] else 0.0
        route = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(layers.items()) if length >= 0.1)
        print(f"{name}: {sum(layers.values()):.1f} um ({route}), {cap['total']:.2f} fF, "
              f"coupled {coupled:.2f} fF ({share:.0f}%)")
        for other, value in cap["neighbors"].most_common(args.neighbors):
            print(f"    {other} {value:.2f} fF")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
