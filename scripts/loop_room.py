#!/usr/bin/env python3
"""Room for the ECO revision in the base's read loop.

Usage: loop_room.py SUMMARY ROOM_PS

SUMMARY is the func summary of a crosstalk-bound session on the base
(scripts/crosstalk.tcl, coupling counted twice at the slow corner). The ECO's
group conditions cost the read loop 65.8 ps there on release 1.3's layouts, so
the base must leave the loop at least ROOM_PS (66) before the ECO runs on it.
Fails when the loop's line is missing, names no endpoint, or leaves less than
the room.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: loop_room.py SUMMARY ROOM_PS")
    summary, room = sys.argv[1], float(sys.argv[2])
    try:
        text = open(summary).read()
    except OSError as error:
        print(f"loop room: FAIL cannot read {summary}: {error}")
        return 1
    if not re.search(r"^mode func: coupling capacitance counted 2 times", text, re.M):
        print(f"loop room: FAIL {summary} is no func session with coupling counted twice")
        return 1
    found = re.findall(r"^read loop at the slow corner: worst slack (-?[0-9.]+) ps over ([0-9]+) endpoints$", text, re.M)
    if len(found) != 1 or int(found[0][1]) == 0:
        print(f"loop room: FAIL {summary} gives {len(found)} read loop lines, not one with endpoints")
        return 1
    slack = float(found[0][0])
    if slack < room:
        print(f"loop room: FAIL the base's read loop keeps {slack:.1f} ps with coupling counted twice, "
              f"under the {room:.0f} ps that the ECO's group conditions need")
        return 1
    print(f"loop room: passes, the base's read loop keeps {slack:.1f} ps with coupling counted twice, "
          f"at least {room:.0f} ps for the ECO")
    return 0


if __name__ == "__main__":
    sys.exit(main())
