#!/usr/bin/env python3
"""Routing layers changed between two DEFs of one design"""

import argparse
import os
import re
import sys

import klayout.db as db


def layer_order(lef):
    """Routing and cut layers of the technology LEF, bottom up, from the first routing layer."""
    layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(ROUTING|CUT)\s*;", open(lef).read(), re.M)
    names = [name for name, kind in layers]
    first = next(index for index, (name, kind) in enumerate(layers) if kind == "ROUTING")
    return names[first:]


def read_layout(path, lef):
    """Wires, vias and fill of a DEF, flattened per layer."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [lef]
    config.read_lef_with_def = False
    for name in ("produce_cell_outlines", "produce_placement_blockages", "produce_regions", "produce_pins",
                 "produce_lef_pins", "produce_obstructions", "produce_blockages", "produce_labels",
                 "produce_lef_labels"):
        setattr(config, name, False)
    layout = db.Layout()

    # Cells are read without their LEF, which the reader would warn of once
    # for each.
    options.warn_level = 0
    layout.read(path, options)
    regions = {}
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        regions[info.name] = regions[info.name] + region if info.name in regions else region
    return layout, regions


def net_routing(path):
    """Each net's routing statement, as written"""
    text = open(path).read()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        sys.exit(f"layer changes: FAIL {path} ends before END DESIGN")
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        sys.exit(f"layer changes: FAIL no NETS section in {path}")
    routing = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            sys.exit(f"layer changes: FAIL unread net statement in {path}: {statement[:60]}")
        name = statement.split()[1]
        wires = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b.*", statement, re.S)
        routing[name] = " ".join(wires.group(0).split()) if wires else ""
    return routing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the layout as made")
    parser.add_argument("changed", help="DEF of the changed layout")
    parser.add_argument("--lef", required=True, help="technology LEF, for the vias and the layer order")
    args = parser.parse_args()
    for path in (args.base, args.changed, args.lef):
        if not os.path.isfile(path):
            sys.exit(f"layer changes: FAIL no file {path}")

    order = layer_order(args.lef)
    base_routing = net_routing(args.base)
    changed_routing = net_routing(args.changed)
    base_layout, base = read_layout(args.base, args.lef)
    changed_layout, changed = read_layout(args.changed, args.lef)
    if base_layout.top_cell().name != changed_layout.top_cell().name:
        sys.exit("layer changes: FAIL the two DEFs hold different designs")
    unknown = sorted((set(base) | set(changed)) - set(order))
    if unknown:
        sys.exit(f"layer changes: FAIL layers outside the technology: {' '.join(unknown)}")

    # Compare each layer's merged shapes, and each net's routing.
    dbu = base_layout.dbu
    print(f"{'layer':8}{'base shapes':>14}{'changed shapes':>16}{'differing um2':>16}")
    changed_layers = []
    kept_layers = []
    for name in order:
        before = base.get(name, db.Region())
        after = changed.get(name, db.Region())
        difference = before ^ after
        area = difference.area() * dbu * dbu
        print(f"{name:8}{before.count():14d}{after.count():16d}{area:16.6f}")
        (changed_layers if not difference.is_empty() else kept_layers).append(name)
    rerouted = sorted(name for name in set(base_routing) | set(changed_routing)
                      if base_routing.get(name) != changed_routing.get(name))
    print(f"layers changed: {' '.join(changed_layers) or 'none'}")
    print(f"layers unchanged: {' '.join(kept_layers) or 'none'}")
    print(f"nets rerouted: {len(rerouted)}")
    for name in rerouted:
        print(f"  {name}")


if __name__ == "__main__":
    main()
