#!/usr/bin/env python3
"""Write the ECO's removed and moved base cells into the [frozen] exceptions

The ECO removes the base's cells that its logic no longer uses and lists them
(removed_cells.txt in the ECO's reports). The sign-off's [frozen] check fails
on any removed cell that its exceptions do not name, so this script rewrites
the block of names between the two marker comments of the ECO's settings
from that list. Run it after an ECO on a changed base, and commit the file:
the check then names any other removed cell. The base's spare cells stay in
the ECO's layout, so a spare among the removed cells is an error and is never
written as an exception.
"""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "  # removed cells: written by eco/flow/frozen_except.py from the ECO's removed_cells.txt\n"
END = "  # end of the removed cells\n"
SPARE_PREFIX = "spare_"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("settings", type=Path)
    parser.add_argument("removed", type=Path)
    parser.add_argument("--moved", type=Path, help="base cells that the ECO moved")
    args = parser.parse_args()
    names = [line.strip() for line in args.removed.read_text().splitlines() if line.strip()]
    moved = []
    if args.moved:
        moved = [line.strip() for line in args.moved.read_text().splitlines() if line.strip()]
    for name in names:
        if not re.fullmatch(r"[A-Za-z0-9_.\[\]\\$]+", name):
            sys.exit(f"frozen except: unexpected cell name {name!r}")
    spares = [name for name in names if name.startswith(SPARE_PREFIX)]
    if spares:
        sys.exit(f"frozen except: the ECO removed {len(spares)} spare cells, which it must keep: {' '.join(spares[:5])}")
    spares = [name for name in moved if name.startswith(SPARE_PREFIX)]
    if spares:
        sys.exit(f"frozen except: the ECO moved {len(spares)} spare cells, which must stay in place: {' '.join(spares[:5])}")
    text = args.settings.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"frozen except: {args.settings} needs one of each marker comment")
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    block = "".join(f'  "{name}",\n' for name in names)
    if moved:
        block += "  # moved cells\n" + "".join(f'  "{name}",\n' for name in moved)
    args.settings.write_text(head + BEGIN + block + END + tail)
    print(f"frozen except: {len(names)} removed and {len(moved)} moved cells written to {args.settings}")


if __name__ == "__main__":
    main()
