#!/usr/bin/env python3
"""Pin shapes drawn as metal in a GDS"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS file, rewritten in place")
    parser.add_argument("--pin-datatype", type=int, default=251, help="datatype of the pin shapes")
    parser.add_argument("--layers", type=int, nargs="+", default=[19, 20, 30, 40, 50, 60, 70, 80, 90],
                        help="GDS layers of the metals")
    args = parser.parse_args()

    # The stream writes a port's shape on the pin datatype alone, which the
    # DRC deck and the top's wires don't see as metal: copy it to datatype 0.
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    copied = 0
    for layer in args.layers:
        pins = layout.find_layer(layer, args.pin_datatype)
        if pins is None:
            continue
        metal = layout.layer(layer, 0)
        for shape in top.shapes(pins).each():
            top.shapes(metal).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit(f"gds pins: no pin shapes on datatype {args.pin_datatype} in {args.gds}")
    layout.write(args.gds)
    print(f"gds pins: {copied} pin shapes of {top.name} copied to datatype 0")


if __name__ == "__main__":
    main()
