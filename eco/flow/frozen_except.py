#!/usr/bin/env python3
"""Write the ECO's removed base cells into the [frozen] exceptions

The ECO removes the base's cells that its logic no longer uses and lists them
(removed_cells.txt in the ECO's reports). The sign-off's [frozen] check fails
on any removed cell that its exceptions do not name, so this script rewrites
the block of names between the two marker comments of the ECO's settings
from that list. Run it after an ECO on a changed base, and commit the file:
the check then names any other removed cell.
"""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "  # removed cells: written by eco/flow/frozen_except.py from the ECO's removed_cells.txt\n"
END = "  # end of the removed cells\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("settings", type=Path)
    parser.add_argument("removed", type=Path)
    args = parser.parse_args()
    names = [line.strip() for line in args.removed.read_text().splitlines() if line.strip()]
    for name in names:
        if not re.fullmatch(r"[A-Za-z0-9_.\[\]\\$]+", name):
            sys.exit(f"frozen except: unexpected cell name {name!r}")
    text = args.settings.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"frozen except: {args.settings} needs one of each marker comment")
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    block = "".join(f'  "{name}",\n' for name in names)
    args.settings.write_text(head + BEGIN + block + END + tail)
    print(f"frozen except: {len(names)} removed cells written to {args.settings}")


if __name__ == "__main__":
    main()
