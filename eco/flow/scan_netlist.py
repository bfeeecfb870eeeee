#!/usr/bin/env python3
"""Scan chains of the base in the ECO's netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_shift import Module, Tracer, port_bits, read_netlist  # noqa: E402

LONGEST_CHAIN = 256
FLOP = re.compile(r"^(\s*)DFFHQNx(\d)_ASAP7_75t_(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
TIE = re.compile(r"^\s*TIELOx1_ASAP7_75t_\w+\s+\S+\s*\(\s*\.L\(\s*(scan_out\[\d+\])\s*\)\s*\);\n", re.M)
GATE = re.compile(r"^(\s*\w+_ASAP7_75t_\w+\s+)(_\d+_)\s", re.M)
CLOCK_THROUGH = {"ICG": "CLK", "BUF": "A"}
SPARE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(spare_\w+)\s*\((.*?)\);", re.S | re.M)


def base_chains(path, top):
    """Flip-flops of each chain that stays in the top, in shift order"""
    modules = read_netlist(path)

    # Partitions stand as empty modules, so that chains through them are known.
    for master, _, pins in modules[top].instances:
        if "_ASAP7_" not in master and master not in modules:
            modules[master] = Module(master)
            modules[master].ports = {pin: "input" for pin in pins}
            modules[master].widths = {pin: (len(bits) - 1, 0) for pin, bits in pins.items() if len(bits) > 1}
    tracer = Tracer(modules)
    chains = {}
    for port in port_bits(modules[top], "scan_in"):
        chain = int(re.search(r"\d+", port).group())
        net = port
        flops = []
        while True:
            stops = tracer.stops(top, net, set())
            if len(stops) != 1:
                raise SystemExit(f"scan netlist: FAIL chain {chain} of the base reaches {len(stops)} scan loads after {len(flops)} flip-flops")
            kind, _, where, _ = stops[0]
            if kind == "partition":
                flops = None
                break
            if kind == "port":
                if where != f"scan_out[{chain}]":
                    raise SystemExit(f"scan netlist: FAIL chain {chain} of the base ends at {where}")
                break
            flops.append(where)
            net = tracer.drivers[top].get((where, "QN"))
        if flops is not None:
            chains[chain] = flops
    return chains


def pins_of(connections):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections)}


def ports_and_drivers(body):
    """Port names of a module, and the cell that drives each net through Y or GCLK"""
    ports = set()
    for kind, names in re.findall(r"^\s*(input|output)\s*(?:\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        ports.update(name.strip() for name in names.split(","))
    drivers = {}
    for master, connections in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
        pins = pins_of(connections)
        for pin in ("GCLK", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (master, pins)
    return ports, drivers


def base_spares(path, top):
    """Spare cells of the base, each spare flip-flop on its clock port"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{top}\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"scan netlist: FAIL {path} has no module {top}")
    body = match.group(0)
    ports, drivers = ports_and_drivers(body)
    spares = []
    for master, name, connections in SPARE.findall(body):
        pins = pins_of(connections)
        if "CLK" in pins:
            port = clock_port(pins["CLK"], drivers, ports)
            if port is None:
                raise SystemExit(f"scan netlist: FAIL no clock port found behind the spare {name}")
            pins["CLK"] = port
        spares.append((master, name, pins))
    return spares


def clock_port(net, drivers, ports):
    """The clock port behind a clock pin, through clock gates and buffers"""
    for _ in range(20):
        if net in ports:
            return net
        if net not in drivers:
            return None
        master, pins = drivers[net]
        through = next((pin for prefix, pin in CLOCK_THROUGH.items() if master.startswith(prefix)), None)
        if through is None:
            return None
        net = pins[through]
    return None


def shared_prefix(first, second):
    size = 0
    for a, b in zip(first, second):
        if a != b:
            break
        size += 1
    return size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed netlist of the base")
    parser.add_argument("synth", help="synthesized netlist of the ECO")
    parser.add_argument("out", help="netlist with scan flip-flops and chains")
    parser.add_argument("--top", default="rx_pma")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    print(f"scan netlist: chains of the base in {args.base}")
    chains = base_chains(args.base, args.top)
    print(f"scan netlist: {len(chains)} chains stay in the top")

    # the ECO's top module and its flip-flops
    with open(args.synth) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{args.top}\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        print(f"scan netlist: FAIL {args.synth} has no module {args.top}")
        return 1
    body = match.group(0)
    ports, drivers = ports_and_drivers(body)
    flops = {}
    for flop in FLOP.finditer(body):
        name = flop.group(4).lstrip("\\").strip()
        pins = pins_of(flop.group(5))
        port = clock_port(pins["CLK"], drivers, ports)
        if port is None:
            print(f"scan netlist: FAIL no clock port found behind {name}")
            return 1
        flops[name] = (pins, port)

    # Keep the base's order, and drop flip-flops that the ECO removed.
    kept = {chain: [name for name in names if name in flops] for chain, names in chains.items()}
    in_chains = {name for names in kept.values() for name in names}
    chain_port = {}
    for chain, names in kept.items():
        if names:
            chain_port[chain] = flops[names[0]][1]
    removed = sorted(name for names in chains.values() for name in names if name not in flops)

    # Put each new flip-flop behind the one of its clock whose name it shares most of.
    added = sorted(name for name in flops if name not in in_chains)
    placed = []
    for name in added:
        port = flops[name][1]
        best = None
        for chain, names in kept.items():
            if chain_port.get(chain) != port:
                continue
            for index, other in enumerate(names):
                score = shared_prefix(name, other)
                if best is None or score > best[0]:
                    best = (score, chain, other)
        if best is None:
            print(f"scan netlist: FAIL no chain shifts on {port} for {name}")
            return 1
        placed.append((name, best[1], best[2]))
    for name, chain, anchor in sorted(placed, key=lambda entry: entry[0], reverse=True):
        names = kept[chain]
        names.insert(names.index(anchor) + 1, name)
    for chain, names in kept.items():
        if len(names) > LONGEST_CHAIN:
            print(f"scan netlist: FAIL chain {chain} would hold {len(names)} flip-flops, over {LONGEST_CHAIN}")
            return 1

    # scan inputs of every flip-flop
    scan_input = {}
    last = {}
    for chain, names in kept.items():
        previous = f"scan_in[{chain}]"
        for name in names:
            scan_input[name] = previous
            previous = flops[name][0]["QN"]
        last[chain] = previous
    unchained = sorted(set(flops) - set(scan_input))
    if unchained:
        print(f"scan netlist: FAIL flip-flops in no chain: {' '.join(unchained[:5])}")
        return 1

    # Swap each flip-flop for its scan twin, and drive each scan output from its chain.
    def swap(flop):
        indent, drive, vt, instance, connections = flop.groups()
        name = instance.lstrip("\\").strip()
        pins = flops[name][0]
        return (f"{indent}SDFHx{drive}_ASAP7_75t_{vt} {instance} (\n"
                f"    .QN({pins['QN']}),\n    .CLK({pins['CLK']}),\n    .D({pins['D']}),\n"
                f"    .SE(scan_en),\n    .SI({scan_input[name]})\n  );")

    new_body = FLOP.sub(swap, body)

    # Give the gates that synthesis numbered names of their own, so that none
    # takes the name of another gate of the base.
    new_body = GATE.sub(lambda gate: f"{gate.group(1)}eco{gate.group(2)} ", new_body)
    tied = set()

    def untie(tie):
        port = tie.group(1)
        chain = int(re.search(r"\d+", port).group())
        if chain not in last:
            return tie.group(0)
        tied.add(chain)
        return f"  assign {port} = {last[chain]};\n"

    new_body = TIE.sub(untie, new_body)
    if tied != set(last):
        print(f"scan netlist: FAIL scan outputs without a tie cell to replace: {sorted(set(last) - tied)}")
        return 1

    # Carry the base's spare cells over unchanged, so that the netlist update
    # keeps them where they stand.
    spares = base_spares(args.base, args.top)
    declared = set(re.findall(r"^\s*wire\s*(?:\[\d+:\d+\])?\s*(\S+)\s*;", new_body, re.M)) | ports
    wires = sorted({net for _, _, pins in spares for net in pins.values() if net and net not in declared})
    lines = ["", "  // spare cells of the base"]
    lines += [f"  wire {net};" for net in wires]
    for master, name, pins in spares:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {master} {name} ({connections});")
    if spares:
        new_body = re.sub(r"\nendmodule\s*$", "\n".join(lines) + "\nendmodule", new_body)
    with open(args.out, "w") as handle:
        handle.write(text.replace(body, new_body))

    with open(args.report, "w") as handle:
        for chain, names in sorted(kept.items()):
            handle.write(f"chain {chain} {len(names)} flip-flops, was {len(chains[chain])}\n")
        for name, chain, anchor in placed:
            handle.write(f"added {name} chain {chain} after {anchor}\n")
        for name in removed:
            handle.write(f"removed {name}\n")
    print(f"scan netlist: {len(flops)} scan flip-flops, {len(added)} new, {len(removed)} removed, "
          f"longest chain {max(len(names) for names in kept.values())}, {len(spares)} spare cells of the base, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
