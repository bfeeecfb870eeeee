#!/usr/bin/env python3
"""Hand-off views of a revision, read back"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
SUPPLIES = {"VDD", "VSS"}
TOLERANCE_UM = 0.001


def read_layer_map(path):
    """GDS layer and datatype of each metal's pin shapes and labels, from the platform's layer properties"""
    text = ElementTree.parse(path).getroot().findtext(".//lefdef/layer-map")
    pins, labels = {}, {}
    for name, kind, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", text or ""):
        (pins if kind == "PIN" else labels)[name] = (int(layer), int(datatype))
    return pins, labels


def read_lef(path, top):
    """Pins of the macro: direction and shapes (layer, x0, y0, x1, y1) in um"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no macro {top}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", match.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer,) + tuple(float(word) for word in words[1:5]))
        pins[name] = (direction.group(1) if direction else "", shapes)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(1))
    return pins, (float(size.group(1)), float(size.group(2))) if size else None


def read_gds(path, pin_layers, label_layers):
    """Pin shapes and labels of the top cell, by metal, in um"""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes, labels = {}, {}
    for metal, (layer, datatype) in pin_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbox
            shapes.setdefault(metal, []).append((box.left, box.bottom, box.right, box.top))
    for metal, (layer, datatype) in label_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((metal, shape.dtext.x, shape.dtext.y))
    box = top.dbbox()
    return top.name, shapes, labels, (box.width(), box.height())


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def inside(point, box):
    x, y = point
    return box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM


def compare_pins(lef_pins, gds_shapes, gds_labels, faults):
    """Every LEF pin shape is a GDS pin shape of the same metal, labelled with the pin's name"""
    compared = 0
    for name, (_, shapes) in sorted(lef_pins.items()):
        labels = gds_labels.get(name, [])
        if not labels:
            faults.append(f"pin {name} has no label in the GDS")
            continue
        for shape in shapes:
            metal, box = shape[0], shape[1:]
            if not any(same_box(box, other) for other in gds_shapes.get(metal, [])):
                faults.append(f"pin {name}: the LEF's {metal} shape {box} is no pin shape of the GDS")
                continue
            compared += 1
        for metal, x, y in labels:
            if not any(shape[0] == metal and inside((x, y), shape[1:]) for shape in shapes):
                faults.append(f"pin {name}: its GDS label on {metal} at ({x:.3f}, {y:.3f}) lies on no shape of the LEF's pin")
    for name in sorted(set(gds_labels) - set(lef_pins)):
        faults.append(f"the GDS labels {name}, which the LEF has no pin for")
    return compared


def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, name, attributes, children)"""
    tokens = re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;|(\w+)\s*\(("(?:[^"\\]|\\.)*"(?:\s*,\s*\\?\s*"(?:[^"\\]|\\.)*")*)\)\s*;', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            if len(stack) > 1:
                stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip()
        elif token.group(5) in ("values", "index_1", "index_2"):
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", token.group(6))]
            stack[-1][2][token.group(5)] = numbers
    return root


def interpolate(index, values, at):
    """Linear interpolation in one index, held at its ends"""
    if len(index) < 2:
        return values[0]
    if at <= index[0]:
        return values[0]
    for low in range(len(index) - 1):
        if at <= index[low + 1]:
            share = (at - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[-1]


def table_value(table, templates, load):
    """A delay or constraint table at the sharpest edges and the given output load"""
    variables, index_1, index_2 = templates.get(table[1], ([], [0.0], [0.0]))
    attributes = table[2]
    index_1 = attributes.get("index_1", index_1)
    index_2 = attributes.get("index_2", index_2)
    values = attributes.get("values", [])
    if not values:
        return None
    if len(values) == 1:
        return values[0]
    point = [load if "capacitance" in name else 0.0 for name in variables] + [0.0, 0.0]
    columns = len(index_2) if len(variables) > 1 else 1
    rows = [values[row * columns:(row + 1) * columns] for row in range(len(values) // columns)]
    across = [interpolate(index_2, row, point[1]) if columns > 1 else row[0] for row in rows]
    return interpolate(index_1, across, point[0])


def read_liberty(path, loads):
    """For each pin its direction and timing arcs (related pin, type, values in ps)"""
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    scale = {"ps": 1.0, "ns": 1000.0}.get(unit.group(1) if unit else "", None)
    if scale is None:
        raise ValueError(f"{path} gives no time unit of ps or ns")
    root = liberty_groups(text)
    templates = {}
    pins = {}

    def walk(group):
        kind, name, attributes, children = group
        if kind == "lu_table_template":
            variables = [attributes[key] for key in ("variable_1", "variable_2") if key in attributes]
            templates[name] = (variables, attributes.get("index_1", [0.0]), attributes.get("index_2", [0.0]))
        if kind == "pin":
            arcs = []
            for child in children:
                if child[0] != "timing":
                    continue
                values = []
                for table in child[3]:
                    if table[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                        value = table_value(table, templates, loads.get(name, 0.0))
                        if value is not None:
                            values.append(value * scale)
                arcs.append((child[2].get("related_pin", ""), child[2].get("timing_type", ""), values))
            pins[name] = (attributes.get("direction", ""), arcs)
        for child in children:
            walk(child)

    walk(root)
    return pins


def read_sdc(path):
    """Clocks with period and uncertainty, port delays, loads and ports held constant, in ps and fF"""
    clocks = {}
    delays = {}
    loads = {}
    constants = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "create_clock":
                name = words[words.index("-name") + 1]
                port = re.search(r"get_ports \{?([^}\]]+)", line)
                clocks[name] = {"period": float(words[words.index("-period") + 1]),
                                "port": port.group(1).strip() if port else None, "setup": 0.0, "hold": 0.0}
            elif words[0] == "set_clock_uncertainty":
                kind = "setup" if "-setup" in words else "hold"
                value, clock = words[2], words[3]
                if clock in clocks:
                    clocks[clock][kind] = float(value)
            elif words[0] == "set_case_analysis":
                ports = re.search(r"\[get_ports \{?([^}\]]+)", line)
                if ports:
                    constants.update(ports.group(1).split())
            elif words[0] == "set_load":
                ports = re.search(r"\[get_ports \{?([^}\]]+)", line)
                if ports:
                    for port in ports.group(1).split():
                        loads[port] = float(words[2] if words[1] == "-pin_load" else words[1])
            elif words[0] in ("set_input_delay", "set_output_delay"):
                kind = "input" if words[0] == "set_input_delay" else "output"
                bound = "min" if "-min" in words else "max"
                clock = re.search(r"-clock \[get_clocks \{?([^}\]]+)", line)
                ports = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line) or re.search(r"\[get_ports (\S+)\]\s*$", line)
                if not clock or not ports:
                    raise ValueError(f"{path}: cannot read {line.strip()}")
                for port in ports.group(1).split():
                    delays.setdefault(port, {})[(kind, bound)] = (clock.group(1).strip(), float(words[1]))
    return clocks, delays, loads, constants


def insertion(pins, clock_port):
    """Midpoint and half spread of the least and most clock insertion delays at a clock port, at the sharpest edge"""
    arcs = pins.get(clock_port, ("", []))[1]
    first = {kind: values[0] for _, kind, values in arcs if kind in ("min_clock_tree_path", "max_clock_tree_path") and values}
    if len(first) != 2:
        return None
    least, most = first["min_clock_tree_path"], first["max_clock_tree_path"]
    return (least + most) / 2, abs(most - least) / 2


def compare_budgets(pins, clocks, delays, constants, faults, corner):
    """Each port's timing in the Liberty view against its budget in the constraints.

    The budgets count from the mean clock arrival at the port registers, which
    the view does not give. It is taken as the midpoint of the least and most
    insertion delay, and a budget fails when it is missed by more than half
    their spread."""
    worst = {}
    latency = {}
    by_port = {clock["port"]: name for name, clock in clocks.items()}
    for name, clock in clocks.items():
        latency[name] = insertion(pins, clock["port"])
        if latency[name] is None:
            faults.append(f"{corner}: the Liberty view gives no insertion delay for clock {name}")
    for port, (direction, arcs) in sorted(pins.items()):
        if port in by_port or port in SUPPLIES or port in constants:
            continue
        if port not in delays:
            faults.append(f"{corner}: {port} is in the Liberty view but has no delay in the constraints")
            continue
        for related, kind, values in arcs:
            clock = by_port.get(related)
            if clock is None or latency.get(clock) is None or not values:
                continue
            period = clocks[clock]["period"]
            insertion_delay, spread = latency[clock]
            if kind == "setup_rising" and ("input", "max") in delays[port]:
                margin = period - clocks[clock]["setup"] - insertion_delay - max(values) - delays[port][("input", "max")][1]
                check = "input setup"
            elif kind == "hold_rising" and ("input", "min") in delays[port]:
                margin = insertion_delay + delays[port][("input", "min")][1] - max(values) - clocks[clock]["hold"]
                check = "input hold"
            elif kind == "rising_edge" and ("output", "max") in delays[port]:
                output_setup = period + insertion_delay - delays[port][("output", "max")][1] - clocks[clock]["setup"] - max(values)
                output_hold = min(values) - insertion_delay + delays[port][("output", "min")][1] - clocks[clock]["hold"] \
                    if ("output", "min") in delays[port] else None
                for check, margin in (("output setup", output_setup), ("output hold", output_hold)):
                    if margin is not None:
                        note_margin(worst, port, check, margin, spread)
                continue
            else:
                continue
            note_margin(worst, port, check, margin, spread)
    for port in sorted(set(delays) - set(pins)):
        faults.append(f"{corner}: the constraints give {port} a delay, but the Liberty view has no such pin")
    return worst


def note_margin(worst, port, check, margin, spread):
    group = re.sub(r"\[\d+\]$", "", port)
    key = (group, check)
    if key not in worst or margin < worst[key][0]:
        worst[key] = (margin, port, spread)


def south_pins(lef_pins, prefixes):
    """South edge pins that start with one of the prefixes, west to east, with layer and centre"""
    rows = []
    for name, (_, shapes) in lef_pins.items():
        if not name.startswith(prefixes):
            continue
        for layer, x0, y0, x1, y1 in shapes:
            if y0 <= TOLERANCE_UM:
                rows.append(((x0 + x1) / 2, name, layer))
                break
    return sorted(rows)


def write_pins(args):
    """Pin-order files of the south edge for each neighbor that shares the channel"""
    lef_pins, _ = read_lef(args.lef, args.top)
    for neighbor, prefixes in (("serdes", ("serdes_",)), ("pcs", ("pcs_",))):
        rows = south_pins(lef_pins, prefixes)
        if not rows:
            print(f"hand-off: FAIL no south pins of {neighbor} in {args.lef}")
            return 1
        path = os.path.join(args.out, f"{args.top}_{neighbor}_pins.csv")
        with open(path, "w") as handle:
            handle.write("order,pin,layer,x_um\n")
            for index, (x, name, layer) in enumerate(rows):
                handle.write(f"{index},{name},{layer},{x:.3f}\n")
        print(f"hand-off: {len(rows)} {neighbor} pins of the south edge, west to east, written to {path}")
    return 0


def check(args):
    folder = args.folder
    top = args.top
    faults = []
    print(f"hand-off: reading back the views in {folder}")

    # every file of the hand-off
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v"] + [f"{top}_{corner}.lib" for corner in CORNERS] \
        + [f"{top}_{corner}.spef" for corner in CORNERS] + [f"{top}_{mode}.sdc" for mode in MODES] \
        + [f"{top}_pins.csv", f"{top}_serdes_pins.csv", f"{top}_pcs_pins.csv"]
    missing = [name for name in names if not os.path.isfile(os.path.join(folder, name))
               or os.path.getsize(os.path.join(folder, name)) == 0]
    for name in missing:
        faults.append(f"no file {name}")
    print(f"hand-off: {len(names) - len(missing)} of {len(names)} files present")
    if missing:
        return report(faults)
    path = lambda name: os.path.join(folder, name)

    # LEF pins against the GDS's pin shapes and labels
    pin_layers, label_layers = read_layer_map(args.layer_map)
    lef_pins, size = read_lef(path(f"{top}.lef"), top)
    cell, shapes, labels, extent = read_gds(path(f"{top}.gds"), pin_layers, label_layers)
    if cell != top:
        faults.append(f"the GDS's top cell is {cell}, not {top}")
    compared = compare_pins(lef_pins, shapes, labels, faults)
    print(f"hand-off: LEF against GDS: {len(lef_pins)} pins, {compared} pin shapes found in the GDS at the same place and metal")
    if size and (abs(size[0] - extent[0]) > TOLERANCE_UM or abs(size[1] - extent[1]) > TOLERANCE_UM):
        faults.append(f"the LEF's size {size[0]} x {size[1]} um is not the GDS's {extent[0]:.3f} x {extent[1]:.3f} um")
    print(f"hand-off: LEF size {size[0]} x {size[1]} um, GDS {extent[0]:.3f} x {extent[1]:.3f} um")

    # netlist ports against the LEF's pins
    with open(path(f"{top}.v")) as handle:
        text = handle.read()
    module = re.search(rf"module {re.escape(top)}\b(.*?);", text, re.S)
    if not module:
        faults.append(f"the netlist has no module {top}")
    else:
        ports = set()
        for kind, width, names_text in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names_text.split(","):
                name = name.strip()
                if width:
                    msb, lsb = (int(bit) for bit in width[1:-1].split(":"))
                    ports.update(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
                else:
                    ports.add(name)
        signal_pins = set(lef_pins) - SUPPLIES
        for name in sorted(signal_pins ^ ports)[:10]:
            faults.append(f"port {name} is in {'the LEF' if name in signal_pins else 'the netlist'} only")
        print(f"hand-off: netlist against LEF: {len(ports)} ports, {len(signal_pins & ports)} in both")

    # Liberty of each corner against the constraints of the functional mode
    clocks, delays, loads, constants = read_sdc(path(f"{top}_func.sdc"))
    print(f"hand-off: constraints of func: {len(clocks)} clocks, {len(delays)} ports with a delay")
    for corner in CORNERS:
        pins = read_liberty(path(f"{top}_{corner}.lib"), loads)
        worst = compare_budgets(pins, clocks, delays, constants, faults, corner)
        if not worst:
            faults.append(f"{corner}: no port budget could be compared")
        for (group, kind), (margin, port, spread) in sorted(worst.items()):
            verdict = "within its budget" if margin >= 0 else \
                "within its budget by the insertion spread" if margin >= -spread else "FAIL over its budget"
            print(f"hand-off: {corner}: {group} {kind}: {margin:+.1f} ps (+-{spread:.1f}) at {port}, {verdict}")
            if margin < -spread:
                faults.append(f"{corner}: {port} {kind} misses its budget by {-margin:.1f} ps")

    # parasitics of each corner name the top
    for corner in CORNERS:
        with open(path(f"{top}_{corner}.spef")) as handle:
            head = handle.read(4096)
        design = re.search(r'^\*DESIGN\s+"?([^"\s]+)', head, re.M)
        if not design or design.group(1) != top:
            faults.append(f"{top}_{corner}.spef is not the parasitics of {top}")

    # pin-order files of the south edge against the LEF
    for neighbor, prefixes in (("serdes", ("serdes_",)), ("pcs", ("pcs_",))):
        with open(path(f"{top}_{neighbor}_pins.csv")) as handle:
            rows = [line.strip().split(",") for line in handle if line.strip()][1:]
        expected = [name for _, name, _ in south_pins(lef_pins, prefixes)]
        given = [row[1] for row in rows]
        if given != expected:
            first = next((index for index, (a, b) in enumerate(zip(given, expected)) if a != b), min(len(given), len(expected)))
            faults.append(f"{top}_{neighbor}_pins.csv departs from the LEF's south edge at row {first}")
        print(f"hand-off: {neighbor} pin order: {len(given)} rows against {len(expected)} south pins of the LEF")
    return report(faults)


def report(faults):
    if faults:
        for fault in faults[:40]:
            print(f"hand-off: FAIL {fault}")
        print(f"hand-off: FAIL {len(faults)} faults")
        return 1
    print("hand-off: passes")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="write the pin-order files of the south edge from the LEF")
    pins.add_argument("lef")
    pins.add_argument("out")
    pins.add_argument("--top", default="rx_pma")
    reading = commands.add_parser("check", help="read the views of a hand-off folder back")
    reading.add_argument("folder")
    reading.add_argument("--top", default="rx_pma")
    reading.add_argument("--layer-map", required=True, help="the platform's KLayout layer properties (.lyt)")
    args = parser.parse_args()
    try:
        return write_pins(args) if args.command == "pins" else check(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"hand-off: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
