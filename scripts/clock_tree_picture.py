#!/usr/bin/env python3
"""Clock tree picture of the top"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LEVEL = "rx_pma"
PARTITIONS = ("lane_pair", "reorder_crossbar")

# Drawing order, bottom first: fill, frame, frame width in pixels, solid
STYLES = {
    "die": ("#ffffff", "#808080", 1, False),
    "partition": ("#e8e8e8", "#8c8c8c", 1, True),
    "cell": ("#d4d4d4", "#d4d4d4", 0, True),
    "tree": ("#3a78d0", "#3a78d0", 1, True),
    "tree_cell": ("#0b3d91", "#0b3d91", 2, True),
    "slice_chain": ("#2ca02c", "#2ca02c", 3, True),
    "slice_chain_cell": ("#1a7a1a", "#1a7a1a", 3, True),
    "chain": ("#ff7f0e", "#ff7f0e", 3, True),
    "chain_cell": ("#c85a00", "#c85a00", 3, True),
    "root": ("#d62728", "#d62728", 3, True),
    "root_cell": ("#a01010", "#a01010", 3, True),
    "leader": ("#606060", "#606060", 1, True),
}

# Cells left out of the faint rest of the design
PHYSICAL = re.compile(r"(DECAP|FILLER|TAPCELL)")


def fail(text):
    sys.exit(f"clock tree picture: FAIL {text}")


def note(text):
    print(f"clock tree picture: {text}", flush=True)


def pin_kinds(paths):
    """Direction and use of every pin of every macro in the LEFs, and each macro's outputs."""
    directions = {}
    clock_pins = set()
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro, pin] = words[1]
                if words[1] == "OUTPUT":
                    outputs.setdefault(macro, []).append(pin)
            elif words[0] == "USE" and macro and pin and words[1] == "CLOCK":
                clock_pins.add((macro, pin))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions, clock_pins, outputs


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in the DEF")
    return match.group(1)


def connections(text):
    """Pins of every net, and the net of every instance pin."""
    pins = {}
    net_at = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section(text, "NETS"), re.S | re.M):
        net = match.group(1)
        head = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        pins[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for inst, pin in pins[net]:
            net_at[inst, pin] = net
    return pins, net_at


def walk(port_net, pins, net_at, masters, directions, outputs):
    """Nets and buffers of the tree below a port, each buffer with its input net, and the sink pins."""
    nets = [port_net]
    buffers = []
    sinks = []
    frontier = [port_net]
    while frontier:
        following = []
        for net in frontier:
            for inst, pin in pins.get(net, ()):
                master = masters.get(inst)
                if inst == "PIN" or directions.get((master, pin)) != "INPUT":
                    continue
                if not master.startswith("BUF"):
                    sinks.append((inst, pin))
                    continue
                output = net_at.get((inst, outputs.get(master, [None])[0]))
                if output is None:
                    fail(f"tree buffer {inst} drives nothing")
                if output in nets:
                    fail(f"tree buffer {inst} closes a loop on {output}")
                buffers.append((inst, net))
                nets.append(output)
                following.append(output)
        frontier = following
    return nets, buffers, sinks


def group_of(inst, input_net, port_net):
    if input_net == port_net:
        return "root"
    if inst.startswith("crossbar_clock_delay_"):
        return "chain"
    if "_clock_delay_" in inst:
        return "slice_chain"
    return "tree"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder of the routed top and its partitions")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--port", default="clk", help="clock port at the root of the tree")
    parser.add_argument("--width", type=int, default=1000, help="pixels along the longer side")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Check the inputs
    layout_path = os.path.join(args.build, LEVEL, "final", f"{LEVEL}.def")
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs.append(os.path.join(lef_dir, "fakeregfile_128x64.lef"))
    lefs += [os.path.join(args.build, partition, "views", f"{partition}.lef") for partition in PARTITIONS]
    for path in [layout_path] + lefs:
        if not os.path.isfile(path):
            fail(f"missing input: {path}")
    note(f"{LEVEL} from {layout_path}")

    # Walk the tree from the port through the buffers
    text = open(layout_path).read()
    directions, clock_pins, outputs = pin_kinds(lefs)
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS"), re.M))
    ports = dict(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", section(text, "PINS"), re.M))
    if args.port not in ports:
        fail(f"no {args.port} port with a net in {layout_path}")
    port_net = ports[args.port]
    pins, net_at = connections(text)
    nets, buffers, sinks = walk(port_net, pins, net_at, masters, directions, outputs)
    partition_pins = sorted(f"{inst}/{pin}" for inst, pin in sinks if masters[inst] in PARTITIONS)
    register_pins = [(inst, pin) for inst, pin in sinks if (masters[inst], pin) in clock_pins]
    if not register_pins:
        fail(f"no clock net: the {args.port} port reaches no register clock pin through buffers")
    note(f"{len(nets)} nets, {len(buffers)} buffers, {len(register_pins)} register clock pins, "
         f"{len(sinks) - len(register_pins) - len(partition_pins)} other pins, "
         f"partition clock pins {', '.join(partition_pins) if partition_pins else 'none'}")
    for inst, _ in buffers:
        if not re.match(r"clkbuf_|clkload|\w+_clock_delay_", inst):
            note(f"buffer {inst} on the tree has no clock tree name")

    # Sort the buffers and the nets they drive into groups
    cell_group = {inst: group_of(inst, net, port_net) for inst, net in buffers}
    net_group = {port_net: "root"}
    for inst, _ in buffers:
        group = cell_group[inst]
        net_group[net_at[inst, outputs[masters[inst]][0]]] = "tree" if group == "root" else group
    for group in ("root", "chain", "slice_chain"):
        members = sorted(inst for inst, name in cell_group.items() if name == group)
        note(f"{group}: {', '.join(members) if members else 'none'}")

    # Read the layout's wires with their net names and its instances with theirs
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.net_property_name = "net"
    config.instance_property_name = "inst"
    config.produce_lef_pins = False
    config.produce_obstructions = False

    # Take each macro's outline from its LEF. The default leaves the standard
    # cells and partitions as empty cells when no GDS of them is given.
    config.macro_resolution_mode = 1
    source = db.Layout()
    source.read(layout_path, options)
    top = source.top_cell()

    # Copy the tree's wires and cells, the partitions and the other cells
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(LEVEL)
    layers = {name: picture.layer(index, 0) for index, name in enumerate(STYLES)}
    die = db.Box(*[int(value) for value in
                   re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()])
    canvas.shapes(layers["die"]).insert(die)
    wires = 0
    for index in source.layer_indexes():
        for shape in top.shapes(index).each():
            group = net_group.get(shape.property("net"))
            if group:
                canvas.shapes(layers[group]).insert(shape.polygon)
                wires += 1
    if wires == 0:
        fail(f"no routed wire on the {args.port} tree in {layout_path}")
    places = {}
    partitions = {}
    for inst in top.each_inst():
        name = inst.property("inst")
        if inst.cell.name in PARTITIONS:
            canvas.shapes(layers["partition"]).insert(inst.bbox())
            partitions[name] = inst.bbox()
        elif name in cell_group:
            canvas.shapes(layers[cell_group[name] + "_cell"]).insert(inst.bbox())
            places[name] = inst.bbox()
        elif name is not None and not PHYSICAL.match(inst.cell.name):
            canvas.shapes(layers["cell"]).insert(inst.bbox())
    if len(places) != len(cell_group):
        fail(f"{len(cell_group) - len(places)} tree buffers not placed in {layout_path}")
    note(f"{wires} wire shapes and {len(places)} tree buffers drawn")

    # Mark the port above the die and label it, the partitions, the root and
    # each chain's first cell. The root and chain labels sit well below their
    # cells, over the partitions, each with a leader line, because the tree's
    # wires crowd the channel around the cells.
    margin = die.height() // 12
    area = db.Box(die.left, die.bottom, die.right, die.top + margin)
    scale = args.width / max(area.width(), area.height())
    port_x = int(re.search(rf"^\s*-\s+{re.escape(args.port)}\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)",
                           section(text, "PINS"), re.S | re.M).group(1))
    pixel = round(1 / scale)
    canvas.shapes(layers["root_cell"]).insert(db.Box(port_x - 4 * pixel, die.top, port_x + 4 * pixel, die.top + 8 * pixel))
    labels = [("root_cell", args.port, port_x, die.top + 12 * pixel, db.VAlign.VAlignBottom, None)]
    for name, box in partitions.items():
        labels.append(("partition", name, box.center().x, box.center().y, db.VAlign.VAlignCenter, None))
    chains = {}
    for name, group in cell_group.items():
        if group in ("root", "chain", "slice_chain"):
            chains.setdefault((group, re.sub(r"_\d+$", "", name)), []).append(name)
    order = ("root", "chain", "slice_chain")
    for (group, prefix), members in sorted(chains.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        first = min(members, key=lambda name: (len(name), name))
        label = first if len(members) == 1 else f"{prefix}_0 to _{len(members) - 1}"
        place = places[first]
        labels.append((group + "_cell", label, place.center().x, place.bottom - 45 * pixel, db.VAlign.VAlignTop,
                       place.center()))

    # Move each label down below any that it would cover. Its length is
    # estimated at 0.85 of the text height for each character.
    size = 10 * pixel
    taken = []
    for layer, label, x, y, valign, cell in labels:
        length = round(0.85 * size * len(label))
        halign = db.HAlign.HAlignCenter
        left = x - length // 2
        if left + length > die.right:
            halign = db.HAlign.HAlignRight
            left = x - length
        elif left < die.left:
            halign = db.HAlign.HAlignLeft
            left = x
        box = db.Box(left, y - size, left + length, y + size)
        while any(box.overlaps(other) for other in taken):
            box.move(0, -round(1.4 * size))
            y -= round(1.4 * size)
        taken.append(box)
        shape = db.Text(label, db.Trans(db.Point(x, y)), size, 2)
        shape.halign = halign
        shape.valign = valign
        canvas.shapes(layers[layer]).insert(shape)
        if cell:
            canvas.shapes(layers["leader"]).insert(db.Path([cell, db.Point(cell.x, y + 2 * pixel)], 0))

    # Draw at about the given width along the longer side
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("apply-text-trans", "true")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for name, (fill, frame, width, solid) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layers[name]}/0@1"
        node.name = name
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.width = width
        node.dither_pattern = 0 if solid else 1
        view.insert_layer(view.end_layers(), node)
    width = round(area.width() * scale)
    height = round(area.height() * scale)
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    if os.path.exists(args.output):
        os.remove(args.output)
    view.save_image_with_options(args.output, width, height, 0, 1, 0, area.to_dtype(picture.dbu), False)
    if not os.path.isfile(args.output) or os.path.getsize(args.output) == 0:
        fail(f"no picture written to {args.output}")
    note(f"wrote {args.output} ({width} x {height})")


if __name__ == "__main__":
    main()
