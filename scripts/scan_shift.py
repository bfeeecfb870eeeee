#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist"""

import argparse
import os
import random
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]
SRAM_MODEL = os.path.join(PROJECT, "macros", "fakeregfile_128x64.sv")
CELL_OUTPUTS = {"QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN"}
LONGEST_CHAIN = 256
PERIOD_NS = 10


class Module:
    """Ports, nets and instances of one netlist module"""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []

    def bits(self, expression):
        """Expand a connection into single-bit net names, most significant first"""
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits += self.bits(part)
            return bits
        if expression.startswith("\\"):
            return [expression[1:].strip()]
        if "'" in expression:
            size, value = expression.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:], base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        match = re.fullmatch(r"(\S+?)\s*\[(\d+)\]", expression)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        if expression in self.widths:
            msb, lsb = self.widths[expression]
            step = -1 if msb >= lsb else 1
            return [f"{expression}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [expression]


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path):
    """Modules of a structural netlist as written by the layout tools"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//.*", "", text)
    modules = {}
    for body in re.findall(r"^module\s.*?^endmodule", text, re.S | re.M):
        name = re.match(r"module\s+(\S+)", body).group(1)
        module = Module(name)
        statements = body.split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                kind, _, msb, lsb, names = declaration.groups()
                for word in names.split(","):
                    word = word.strip().lstrip("\\").strip()
                    if msb is not None:
                        module.widths[word] = (int(msb), int(lsb))
                    if kind != "wire":
                        module.ports[word] = kind
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if instance and instance.group(1) not in ("endmodule", "assign"):
                master, instance_name, connections = instance.groups()
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                    pins[pin] = module.bits(expression)
                module.instances.append((master, instance_name.lstrip("\\").strip(), pins))
        modules[name] = module
    return modules


def port_bits(module, port):
    if port in module.widths:
        msb, lsb = module.widths[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [port]


class Tracer:
    """Follows scan chains through buffers, flip-flops and partitions"""

    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        self.outputs = {}
        for name, module in modules.items():
            loads = {}
            drivers = {}
            for master, instance, pins in module.instances:
                for pin, bits in pins.items():
                    if master in modules:
                        child = modules[master]
                        direction = child.ports.get(pin)
                        for bit, child_bit in zip(bits, port_bits(child, pin)):
                            if direction == "output":
                                drivers[(instance, child_bit)] = bit
                            else:
                                loads.setdefault(bit, []).append((master, instance, child_bit))
                    elif pin in CELL_OUTPUTS:
                        drivers[(instance, pin)] = bits[0]
                    else:
                        loads.setdefault(bits[0], []).append((master, instance, pin))
            self.loads[name] = loads
            self.drivers[name] = drivers

    def stops(self, module, net, seen):
        """Scan outputs, scan inputs of flip-flops and partitions fed from a net, with the inversions on the way"""
        found = []
        if net.startswith("scan_out[") and "scan_out" in self.modules[module].ports:
            found.append(("port", None, net, 0))
        for master, instance, pin in self.loads[module].get(net, []):
            if master in self.modules:
                if pin.startswith("scan_in"):
                    found.append(("partition", master, (instance, pin), 0))
            elif master.startswith("SDFH") and pin == "SI":
                found.append(("flop", master, instance, 0))
            elif master.startswith(("BUF", "HB", "INV")) and pin == "A" and instance not in seen:
                seen.add(instance)
                inverting = 1 if master.startswith("INV") else 0
                output = self.drivers[module].get((instance, "Y"))
                for kind, stop_master, where, inversions in self.stops(module, output, seen) if output else []:
                    found.append((kind, stop_master, where, inversions + inverting))
        return found

    def trace(self, module, start, end):
        """Length and inversion of a chain from port bit start to port bit end"""
        flops = 0
        inversions = 0
        net = start
        visited = set()
        while True:
            stops = self.stops(module, net, set())
            if len(stops) != 1:
                where = "nothing" if not stops else f"{len(stops)} scan loads"
                return None, f"after {flops} flip-flops the chain reaches {where}"
            kind, master, where, extra = stops[0]
            inversions += extra
            if kind == "port":
                if where != end:
                    return None, f"the chain ends at {where}, not {end}"
                return (flops, inversions % 2), ""

            # A partition's chain counts with its own length and inversion.
            if kind == "partition":
                instance, pin = where
                inner_end = pin.replace("scan_in", "scan_out")
                inner, why = self.trace(master, pin, inner_end)
                if inner is None:
                    return None, f"in {instance}: {why}"
                flops += inner[0]
                inversions += inner[1]
                net = self.drivers[module].get((instance, inner_end))
                if net is None:
                    return None, f"{instance}/{inner_end} drives nothing"
                continue

            if where in visited:
                return None, f"the chain loops at {where}"
            visited.add(where)
            flops += 1
            inversions += 1
            net = self.drivers[module].get((where, "QN"))
            if net is None:
                return None, f"{where} drives nothing from QN"


def write_bench(path, module, chains, patterns, cycles):
    """Testbench that shifts each chain's pattern in and prints the scan outputs"""
    inputs = [port for port, kind in module.ports.items() if kind == "input"]
    outputs = [port for port, kind in module.ports.items() if kind == "output"]
    width = {port: len(port_bits(module, port)) for port in module.ports}
    lines = ["// Scan shift bench", "`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for port in inputs + outputs:
        bus = f"[{width[port] - 1}:0] " if port in module.widths else ""
        lines.append(f"  logic {bus}{port};")
    lines.append(f"  logic [{cycles - 1}:0] pattern [{len(chains)}];")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in inputs + outputs))
    lines.append("  );")
    lines.append("")
    clocks = [port for port in inputs if port in ("clk", "reg_clk")]
    lines.append("  // clocks of the tester")
    lines.append("  initial begin")
    for clock in clocks:
        lines.append(f"    {clock} = 1;")
    lines.append(f"    forever begin")
    lines.append(f"      #{PERIOD_NS / 2};")
    for clock in clocks:
        lines.append(f"      {clock} = ~{clock};")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // Shift each pattern in and print the outputs before every edge.")
    lines.append("  initial begin")
    for port in inputs:
        if port in clocks or port == "scan_in":
            continue
        if port in ("scan_en", "scan_mode"):
            value = "'1"
        elif port.endswith("rst_n"):
            value = "'1"
        else:
            value = "'0"
        lines.append(f"    {port} = {value};")
    for index, chain in enumerate(chains):
        lines.append(f"    pattern[{index}] = {cycles}'h{patterns[chain]:x};")
    lines.append("    scan_in = '0;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append(f"      #{PERIOD_NS / 4};")
    for index, chain in enumerate(chains):
        lines.append(f"      scan_in[{chain}] = pattern[{index}][cycle];")
    lines.append(f"      #{PERIOD_NS / 2};")
    lines.append('      $display("shift %0d %b", cycle, scan_out);')
    lines.append(f"      #{PERIOD_NS / 4};")
    lines.append("    end")
    lines.append('    $display("shift done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def copy_netlist(source, target):
    """Copy a netlist with every cell on the threshold that the models describe"""
    with open(source) as handle:
        text = handle.read()

    # Taps, fill and decaps have no pins and no models.
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text))


def measure(outputs, pattern, chain, cycles):
    """The delay and inversion at which a chain's output follows its input"""
    observed = [row[chain] for row in outputs]
    for delay in range(1, min(cycles - 8, LONGEST_CHAIN + 64)):
        for invert in (0, 1):
            good = True
            for cycle in range(delay, cycles):
                bit = (pattern >> (cycle - delay)) & 1
                if observed[cycle] != str(bit ^ invert):
                    good = False
                    break
            if good:
                return delay, invert
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist", nargs="?", help="default: build/LEVEL/final/LEVEL.v")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition that the level places")
    parser.add_argument("--out", default=None)
    parser.add_argument("--cycles", type=int, default=LONGEST_CHAIN * 2 + 64)
    args = parser.parse_args()

    netlist = args.netlist or os.path.join(PROJECT, "build", args.level, "final", f"{args.level}.v")
    out = args.out or os.path.join(PROJECT, "build", "checks", "scan_shift", args.level)
    simulator = os.environ.get("SIM_RUN")
    models = os.environ.get("CELL_MODELS", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms", "asap7", "verilog", "stdcell"))
    for path in [netlist] + args.partition:
        if not os.path.isfile(path):
            print(f"scan shift: FAIL no netlist {path}")
            return 1
    if not simulator:
        print("scan shift: FAIL SIM_RUN names no simulator")
        return 1
    os.makedirs(out, exist_ok=True)

    # netlists and their chains
    print(f"scan shift: reading {netlist}")
    modules = read_netlist(netlist)
    copies = [os.path.join(out, f"{args.level}.v")]
    copy_netlist(netlist, copies[0])
    for index, path in enumerate(args.partition):
        print(f"scan shift: reading partition {path}")
        modules.update(read_netlist(path))
        copies.append(os.path.join(out, f"partition_{index}.v"))
        copy_netlist(path, copies[-1])
    if args.level not in modules:
        print(f"scan shift: FAIL {netlist} holds no module {args.level}")
        return 1
    top = modules[args.level]
    missing = {master for master, _, _ in top.instances
               if "_ASAP7_" not in master and not master.startswith("fakeregfile") and master not in modules}
    if missing:
        print(f"scan shift: FAIL no netlist given for {' '.join(sorted(missing))}")
        return 1
    chains = [int(re.search(r"\d+", bit).group()) for bit in port_bits(top, "scan_in")]
    chains.sort()
    tracer = Tracer(modules)
    expected = {}
    faults = []
    for chain in chains:
        found, why = tracer.trace(args.level, f"scan_in[{chain}]", f"scan_out[{chain}]")
        expected[chain] = found
        if found is None:
            print(f"scan shift: chain {chain} is broken in the netlist: {why}")
    print(f"scan shift: {len(chains)} chains traced in the netlist")

    # bench and run
    generator = random.Random(7)
    patterns = {chain: generator.getrandbits(args.cycles) for chain in chains}
    bench = os.path.join(out, "scan_shift_tb.sv")
    write_bench(bench, top, chains, patterns, args.cycles)
    files = os.path.join(out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([os.path.join(models, name) for name in MODEL_FILES] + [SRAM_MODEL] + copies + [bench]) + "\n")
    log = os.path.join(out, "sim.log")
    print(f"scan shift: simulating {args.cycles} shift cycles, log in {log}")
    with open(log, "w") as handle:
        result = subprocess.run([simulator, "--top", "scan_shift_tb", "--files", files, "--gate"],
                                stdout=handle, stderr=subprocess.STDOUT)
    rows = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"shift (\d+) ([01xzXZ]+)$", line.strip())
            if match:
                bits = match.group(2).lower()
                rows[int(match.group(1))] = {bit: bits[len(bits) - 1 - bit] for bit in range(len(bits))}
    if result.returncode != 0 or len(rows) != args.cycles:
        print(f"scan shift: FAIL the simulation ended with {result.returncode} after {len(rows)} of {args.cycles} cycles")
        return 1
    outputs = [rows[cycle] for cycle in range(args.cycles)]

    # Each chain must deliver its pattern after its length, inverted once per stage.
    lines = []
    longest = 0
    for chain in chains:
        delay, invert = measure(outputs, patterns[chain], chain, args.cycles)
        traced = expected[chain]
        if delay is None:
            text = f"chain {chain}: broken, its pattern never reaches scan_out[{chain}]"
            faults.append(text)
        elif traced is None:
            text = f"chain {chain}: shifts in {delay} cycles, but its netlist path is broken"
            faults.append(text)
        elif (delay, invert) != traced:
            text = f"chain {chain}: shifts in {delay} cycles, inverted {invert}; the netlist has {traced[0]} flip-flops, inverted {traced[1]}"
            faults.append(text)
        elif delay > LONGEST_CHAIN:
            text = f"chain {chain}: {delay} flip-flops, over {LONGEST_CHAIN}"
            faults.append(text)
        else:
            text = f"chain {chain}: {delay} flip-flops, {'inverted' if invert else 'not inverted'}, shifts correctly"
            longest = max(longest, delay)
        print(f"scan shift: {text}")
        lines.append(text)
    with open(os.path.join(out, "chains.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if faults:
        print(f"scan shift: FAIL {args.level}: {len(faults)} of {len(chains)} chains fail")
        return 1
    print(f"scan shift: {args.level} passes: {len(chains)} chains, longest {longest} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
