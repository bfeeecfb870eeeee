#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level"""

import argparse
import collections
import math
import pathlib
import re
import sys

from count_cells import cell_sizes
from floorplan_sizes import settings

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Layout:
    """The parts of a DEF that the checks read"""

    def __init__(self, path):
        with open(path) as text:
            self.text = text.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.blockages = []
        self.read_rows()
        self.read_components()
        self.read_pins()
        self.read_nets()

    def section(self, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", self.text, re.S | re.M)
        return match.group(1) if match else ""

    def read_rows(self):
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", self.text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))

    def read_components(self):
        for entry in self.section("COMPONENTS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            name, master = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            status, x, y, orient = place.groups() if place else ("UNPLACED", "0", "0", "N")
            self.components[name.replace("\\", "")] = (master, int(x) / self.units, int(y) / self.units, orient, status)

    def read_pins(self):
        for entry in self.section("PINS").split(";\n"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not name:
                continue
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            location = (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None
            self.pins[name.group(1).replace("\\", "")] = (layers, location, use.group(1) if use else "SIGNAL")

    def read_nets(self):
        for entry in self.section("NETS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            head = entry.split("+ ROUTED")[0]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in members]


def expand(words):
    names = []
    for word in words.split():
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", word)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            names += [f"{base}[{bit}]" for bit in range(first, last + step, step)]
        else:
            names.append(word)
    return names


def box_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--extra-lef", action="append", default=[])
    parser.add_argument("--spares-report", help="the count that placed the spares, from the placement step")
    args = parser.parse_args()

    config = level_settings(args.config)
    sizes = cell_sizes(args.platform)
    for lef in args.extra_lef:
        sizes.update(read_lef_sizes(lef))
    for name in list(MACRO_SIZES):
        sizes.setdefault(name, MACRO_SIZES[name][0] * MACRO_SIZES[name][1])
    faults = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            faults.append(text)

    print(f"checking the floorplan of {args.level}")
    placed = Layout(args.placed)
    start = Layout(args.floorplan)

    # utilization at the start: cells, taps and macros over the core
    core = (min(r[0] for r in start.rows), min(r[1] for r in start.rows),
            max(r[2] for r in start.rows), max(r[1] for r in start.rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes.get(master, 0.0) for master, *_ in start.components.values())
    share = 100.0 * used / core_area
    if "START_UTILIZATION" in config:
        target = float(config["START_UTILIZATION"])
        check(abs(share - target) <= 1.5, f"utilization at the start {share:.1f}%, target {target:.0f}% within 1.5 points")
    else:
        check(share <= 85.0, f"utilization at the start {share:.1f}%, at most 85%")

    # macros, their orientation and keep-outs
    boxes = {}
    macros = {}
    for name, (master, x, y, orient, status) in placed.components.items():
        if master not in MACRO_SIZES:
            continue
        width, height = MACRO_SIZES[master]
        macros[name] = (master, orient)
        boxes[name] = (x, y, x + width, y + height)
        check(status == "FIXED", f"macro {name} is fixed")
    if "PARTITION_ORDER" in config:
        names = []
        for entry in config["PARTITION_ORDER"].split():
            instance, design, orient = entry.split(":")
            names.append(instance)
            got = macros.get(instance)
            check(got == (design, DEF_ORIENT[orient]), f"partition {instance} is a {design} in {orient}")
        xs = [boxes[name][0] for name in names if name in boxes]
        check(xs == sorted(xs), "partitions stand west to east in the order " + " ".join(names))

        # Channels of the top: between partitions, and to each edge of the die.
        row = [boxes[name] for name in names if name in boxes]
        x0, y0, x1, y1 = placed.die
        gaps = [b[0] - a[2] for a, b in zip(row, row[1:])]
        gaps += [row[0][0] - x0, x1 - row[-1][2], min(b[1] for b in row) - y0, y1 - max(b[3] for b in row)]
        check(max(gaps) <= 12.0 + 1e-6, f"no channel of the top wider than 12 um (widest {max(gaps):.2f} um)")
    srams = {name: box for name, box in boxes.items() if macros[name][0].startswith("fakeregfile")}
    if srams:
        # Each SRAM keeps its pins on the left edge of its cell, so the west
        # column is mirrored and the east one is not, and both face the channel.
        middle = (min(b[0] for b in srams.values()) + max(b[2] for b in srams.values())) / 2
        for name, box in srams.items():
            west = box[2] <= middle
            want = "FN" if west else "N"
            check(macros[name][1] == want, f"SRAM {name} in the {'west' if west else 'east'} column is {want}, its pins facing the channel")
        # The SRAMs move down by less than an M4 track to put their pins on tracks.
        gap = core[3] - max(b[3] for b in srams.values())
        check(-1e-3 < gap < 0.048, "the SRAM columns are flush with the core's north edge, within an M4 track")
        check(abs(max(b[2] for b in srams.values()) - core[2]) < 1e-3, "the east SRAM column is flush with the core's east edge")
    halo = float(config.get("SRAM_HALO", config.get("MACRO_ROWS_HALO_X", "0")))
    intruders = 0
    for name, (master, x, y, orient, status) in placed.components.items():
        if name in macros or master.startswith("TAPCELL"):
            continue
        area = sizes.get(master)
        if area is None:
            check(False, f"cell {name} is a {master}, which no LEF describes")
            continue
        cell = (x, y, x + area / 0.27, y + 0.27)
        for box in boxes.values():
            if box_overlap(cell, (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)):
                intruders += 1
                break
    check(intruders == 0, f"no cell in the {halo} um keep-out round the macros ({intruders} found)")
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]

    # pins on their edges, layers and order
    x0, y0, x1, y1 = placed.die
    listed = set()
    with open(args.pins) as order:
        next(order)
        for line in order:
            if not line.strip():
                continue
            edge, _, _, layers, words = line.rstrip("\n").split(",")
            names = expand(words)
            listed.update(names)
            wrong = []
            places = []
            for name in names:
                layer_list, location, _ = placed.pins.get(name, ([], None, ""))
                if location is None:
                    wrong.append(name)
                    continue
                x, y = location
                on_edge = {"south": abs(y - y0) < 0.5, "north": abs(y - y1) < 0.5,
                           "west": abs(x - x0) < 0.5, "east": abs(x - x1) < 0.5}[edge]
                if not on_edge or not set(layer_list) <= set(layers.split()):
                    wrong.append(name)
                places.append(x if edge in ("south", "north") else y)
            check(not wrong, f"{len(names)} pins on the {edge} edge on {layers}" + (f", not {wrong[:3]}" if wrong else ""))
            check(places == sorted(places), f"{len(names)} pins on the {edge} edge stand in the order of the file")
    signals = {name for name, (_, _, use) in placed.pins.items() if use not in ("POWER", "GROUND")}
    check(signals <= listed, f"every signal port is in the pin-order file ({len(signals - listed)} missing)")

    # routing and supply layers
    top = config["MAX_ROUTING_LAYER"]
    high = [name for name, (layers, _, use) in placed.pins.items()
            if use not in ("POWER", "GROUND") and any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(top) for layer in layers)]
    check(not high, f"signal pins on {top} or below ({len(high)} above)")
    supply = {layer for _, (layers, _, use) in placed.pins.items() if use in ("POWER", "GROUND") for layer in layers}
    expected = "M9" if "PARTITION_ORDER" in config else "M6"
    check(supply == {expected}, f"supply pins on {expected} ({' '.join(sorted(supply)) or 'none'})")
    check(re.search(r"^\s*export\s+MAX_ROUTING_LAYER\s*=\s*" + top, open(args.config).read(), re.M) is not None,
          f"the flow routes to {top}")

    # threshold mix
    flavours = collections.Counter()
    for master, *_ in placed.components.values():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match and not master.startswith("TAPCELL"):
            flavours[match.group(1)] += 1
    total = sum(flavours.values())
    check(flavours["SL"] <= 0.28 * total, f"SLVT {100.0 * flavours['SL'] / total:.1f}% of the cells, at most 28%")

    # scan chains
    check_chains(placed, config, check)

    # spare cells
    check_spares(placed, start, config, core, keepouts, boxes, args.spares_report, check)

    if faults:
        print(f"{args.level}: {len(faults)} floorplan checks failed")
        return 1
    print(f"{args.level}: floorplan checks pass")
    return 0


MACRO_SIZES = {"fakeregfile_128x64": (8.36, 33.6)}
DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def level_settings(path):
    """A level's settings, after those of the files that it includes from the project"""
    project = pathlib.Path(path).resolve().parents[2]
    values = {}
    for line in open(path):
        match = re.match(r"^\s*include\s+\$\(PROJECT_DIR\)/(\S+)\s*$", line)
        if match and "$" not in match.group(1) and (project / match.group(1)).is_file():
            values.update(settings(project / match.group(1)))
    values.update(settings(path))
    return values


def read_lef_sizes(path):
    found = {}
    name = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                MACRO_SIZES[name] = (float(words[1]), float(words[3]))
                found[name] = float(words[1]) * float(words[3])
    return found


def pin_nets(layout):
    net_of = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    return net_of


def clock_port(layout, net_of, flop):
    """The port that clocks a flip-flop, through buffers, inverters and clock gates"""
    net = net_of.get((flop, "CLK"))
    for _ in range(40):
        if net is None:
            return None
        members = layout.nets[net]
        ports = [pin for inst, pin in members if inst == "PIN"]
        if ports:
            return ports[0]
        drivers = [inst for inst, pin in members if pin in ("Y", "GCLK")]
        if not drivers:
            return None
        inst = drivers[0]
        net = net_of.get((inst, "CLK" if layout.components[inst][0].startswith("ICG") else "A"))
    return None


def check_chains(layout, config, check):
    """Trace each chain from scan_in[k] to scan_out[k] through SI pins."""
    loads = collections.defaultdict(list)
    for net, members in layout.nets.items():
        for inst, pin in members:
            loads[net].append((inst, pin))
    net_of = pin_nets(layout)

    def next_stops(net, seen):
        """SI pins and scan outputs on a net, through buffers"""
        stops = []
        for inst, pin in loads[net]:
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    stops.append(("PIN", pin))
                continue
            master = layout.components[inst][0]
            if pin == "SI":
                stops.append((inst, pin))
            elif master.startswith(("BUF", "HB", "INV")) and pin == "A" and inst not in seen:
                seen.add(inst)
                stops += next_stops(net_of.get((inst, "Y")), seen)
        return stops

    scan_flops = {name for name, entry in layout.components.items()
                  if entry[0].startswith("SDFH") and not name.startswith("spare_")}
    spare_flops = {name for name, entry in layout.components.items()
                   if entry[0].startswith("SDFH") and name.startswith("spare_")}
    plain_flops = {name for name, entry in layout.components.items()
                   if re.match(r"(DFF|ASYNC)", entry[0])}
    words = config["SCAN_CHAINS"].split()
    chained = set()
    for port, first, last in zip(words[0::3], words[1::3], words[2::3]):
        for chain in range(int(first), int(last) + 1):
            start = net_of.get(("PIN", f"scan_in[{chain}]"))
            flops = []
            ends = []
            net = start
            while net is not None:
                stops = next_stops(net, set())
                outs = [stop for stop in stops if stop[0] == "PIN"]
                flops_here = [stop for stop in stops if stop[0] != "PIN"]
                if outs:
                    ends += [name for _, name in outs]
                if len(flops_here) != 1 or flops_here[0][0] in flops:
                    break
                flop = flops_here[0][0]
                flops.append(flop)
                net = net_of.get((flop, "QN"))
            ok = ends == [f"scan_out[{chain}]"] and 0 < len(flops) <= 256
            check(ok, f"chain {chain} on {port}: scan_in[{chain}] through {len(flops)} flip-flops to {ends or 'nothing'}")
            others = [flop for flop in flops if clock_port(layout, net_of, flop) != port]
            check(not others, f"chain {chain} holds only flip-flops clocked from {port} ({len(others)} others)")
            chained.update(flops)
    check(chained == scan_flops, f"every scan flip-flop is on a chain ({len(scan_flops - chained)} left off)")
    check(not (chained & plain_flops), "no synchronizer flip-flop is on a chain")
    check(not (chained & spare_flops), "no spare flip-flop is on a chain")


SPARE_GATES = {"inv": ("INVx2", "A"), "nand2": ("NAND2x1", "A B"), "nor2": ("NOR2x1", "A B"),
               "aoi22": ("AOI22x1", "A1 A2 B1 B2"), "oai22": ("OAI22x1", "A1 A2 B1 B2"), "buf": ("BUFx2", "A")}
SPARE_FLOP_INPUTS = "D SI SE"


def level_cells(layout):
    """Standard cells of a level, spares, taps and fill left out"""
    return sum(1 for name, (master, *_) in layout.components.items()
               if master not in MACRO_SIZES and not name.startswith("spare_")
               and not master.startswith(("TAPCELL", "FILLER", "DECAP")))


def check_spares(layout, start, config, core, keepouts, boxes, report, check):
    """Spare groups and flip-flops: number, ties, sites and clocks"""
    per_group = int(config.get("SPARE_GROUP_CELLS", "0"))
    check(per_group > 0, f"the level's settings give a spare group per SPARE_GROUP_CELLS cells ({per_group or 'none'})")
    if per_group <= 0:
        return
    spares = {name: entry for name, entry in layout.components.items() if name.startswith("spare_")}
    net_of = pin_nets(layout)

    # Number: the rule counts the cells after global placement, which the
    # placement step reports. That count must lie near the floorplan's and
    # the placed level's, so that the report is this layout's.
    counted = None
    try:
        counted = int(re.search(r"^cells (\d+)$", open(report).read(), re.M).group(1))
    except (TypeError, OSError, AttributeError):
        pass
    check(counted is not None, f"the placement step reports the cells that it counted for the spares ({report})")
    if counted is None:
        return
    counts = sorted((level_cells(start), level_cells(layout)))
    check(0.9 * counts[0] <= counted <= 1.1 * counts[1],
          f"the {counted} cells counted for the spares lie within 10% of the floorplan's and the placed level's "
          f"({counts[0]} and {counts[1]})")
    wanted = math.ceil(counted / per_group)
    groups = sorted({int(match.group(1)) for name in spares for match in [re.match(r"spare_g(\d+)_", name)] if match})
    check(groups == list(range(wanted)),
          f"{len(groups)} spare groups numbered from 0, one for every {per_group} of {counted} cells, rounded up: {wanted}")
    kinds = dict(SPARE_GATES, tie=("TIELOx1", ""))
    for kind, (master, _) in kinds.items():
        found = [number for number in groups
                 if spares.get(f"spare_g{number}_{kind}", ("",))[0].startswith(f"{master}_ASAP7_75t_")]
        check(len(found) == len(groups), f"every spare group holds its {master} ({len(groups) - len(found)} missing)")

    # flip-flops of each clock, top only
    words = config.get("SPARE_FLOPS", "").split()
    flops = {}
    for clock, count in zip(words[0::2], words[1::2]):
        for number in range(int(count)):
            flops[f"spare_ff_{clock}_{number}"] = clock
    known = {f"spare_g{number}_{kind}" for number in groups for kind in kinds}
    known |= set(flops) | {f"{name}_tie" for name in flops}
    check(set(spares) <= known, f"every spare cell has a name of the scheme ({len(set(spares) - known)} others)")

    # ties: every input on the tie cell of its own group or flip-flop
    untied = []
    for number in groups:
        for kind, (_, pins) in SPARE_GATES.items():
            if f"spare_g{number}_{kind}" not in spares:
                continue
            for pin in pins.split():
                net = net_of.get((f"spare_g{number}_{kind}", pin))
                if net is None or (f"spare_g{number}_tie", "L") not in layout.nets[net]:
                    untied.append(f"spare_g{number}_{kind}/{pin}")
    for name in set(flops) & set(spares):
        for pin in SPARE_FLOP_INPUTS.split():
            net = net_of.get((name, pin))
            if net is None or (f"{name}_tie", "L") not in layout.nets[net]:
                untied.append(f"{name}/{pin}")
    check(not untied, f"every input of a spare cell is on its own tie cell ({len(untied)} not: {untied[:3]})")

    # sites: inside the core and clear of the macros' keep-outs
    astray = []
    for name, (master, x, y, *_) in spares.items():
        inside = core[0] - 1e-3 <= x and x <= core[2] and core[1] - 1e-3 <= y and y + 0.27 <= core[3] + 1e-3
        point = (x + 0.01, y + 0.01, x + 0.02, y + 0.02)
        if not inside or any(box_overlap(point, keepout) for keepout in keepouts):
            astray.append(name)
    check(not astray, f"every spare cell lies in the core, clear of the macros and their keep-outs ({len(astray)} not: {astray[:3]})")
    spread = []
    for number in groups:
        places = [spares[f"spare_g{number}_{kind}"][1:3] for kind in kinds if f"spare_g{number}_{kind}" in spares]
        xs, ys = [place[0] for place in places], [place[1] for place in places]
        if max(xs) - min(xs) > 10.0 or max(ys) - min(ys) > 10.0:
            spread.append(number)
    check(not spread, f"the cells of each spare group lie within 10 um of each other ({len(spread)} groups not)")

    # Each group counts where its tie cell stands.
    sites = [spares[f"spare_g{number}_tie"][1:3] for number in groups if f"spare_g{number}_tie" in spares]
    if "PARTITION_ORDER" in config:
        north = max(box[3] for box in boxes.values())
        south = min(box[1] for box in boxes.values())
        share = collections.Counter("north" if y >= north else "south" if y + 0.27 <= south else "channels"
                                    for x, y in sites)
        check(share["north"] > max(share["south"], share["channels"]) and share["south"] > 0,
              f"the north channel holds the most spare groups and the south strip some "
              f"(north {share['north']}, south {share['south']}, channels {share['channels']})")
        for name, clock in flops.items():
            master, x, y, *_ = spares.get(name, ("", 0.0, 0.0))
            check(master.startswith("SDFH") and clock_port(layout, net_of, name) == clock and y >= north,
                  f"spare flip-flop {name} is a scan flip-flop on {clock} in the north channel")
    else:
        # every square of a 3 x 3 grid over the core whose rows are at least a
        # quarter free holds a group
        width = (core[2] - core[0]) / 3
        height = (core[3] - core[1]) / 3
        empty = []
        for column in range(3):
            for row in range(3):
                square = (core[0] + column * width, core[1] + row * height,
                          core[0] + (column + 1) * width, core[1] + (row + 1) * height)
                points = [(square[0] + (i + 0.5) * width / 10, square[1] + (j + 0.5) * height / 10)
                          for i in range(10) for j in range(10)]
                free = sum(1 for px, py in points
                           if not any(box_overlap((px, py, px, py), keepout) for keepout in keepouts))
                held = sum(1 for x, y in sites if square[0] <= x < square[2] and square[1] <= y < square[3])
                if free >= 25 and not held:
                    empty.append(f"{column},{row}")
        check(not empty, f"spare groups in every square of a 3 x 3 grid over the core that is a quarter free "
                         f"({len(empty)} empty: {' '.join(empty)})")


if __name__ == "__main__":
    sys.exit(main())
