#!/usr/bin/env python3
"""Core reset releases in a waveform dump of the resets run."""
import sys

SIGNALS = {
    "clk": "bench.clk",
    "cycle": "bench.cycle",
    "rst_n": "bench.rst_n",
    "model_reset": "bench.model_reset",
    "serdes_valid": "bench.serdes_valid",
    "stage1": "bench.dut.u_core_reset_sync.stage1",
    "stage2": "bench.dut.u_core_reset_sync.stage2",
    "top_rst_n": "bench.dut.top_rst_n",
    "staged_valid": "bench.dut.staged_valid",
    "pcs_valid": "bench.pcs_valid",
    "model_valid": "bench.model_valid",
    "marker_seen": "bench.dut.marker_seen",
    "lock": "bench.dut.lock",
    "deskew_restart": "bench.dut.deskew_restart",
    "gearbox_overflow": "bench.dut.gearbox_overflow",
}
BEFORE = 2
AFTER = 8


def read_dump(path):
    """Return the value changes of the wanted signals, by name."""
    wanted = {f"reset_trace_top.{path_name}": name for name, path_name in SIGNALS.items()}
    codes = {}
    scope = []
    changes = {name: [] for name in SIGNALS}
    time = 0
    with open(path) as dump:
        for line in dump:
            line = line.strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                full = ".".join(scope + [fields[4]])
                if full in wanted:
                    codes.setdefault(fields[3], []).append(wanted[full])
            elif line.startswith("$enddefinitions"):
                missing = set(SIGNALS) - {name for names in codes.values() for name in names}
                if missing:
                    sys.exit(f"reset_trace: FAIL no signal {', '.join(sorted(missing))} in {path}")
                break
        for line in dump:
            line = line.strip()
            if not line or line[0] == "$":
                continue
            if line[0] == "#":
                time = int(line[1:])
            elif line[0] == "b":
                value, code = line[1:].split()
                for name in codes.get(code, ()):
                    changes[name].append((time, value))
            elif line[0] in "01xz":
                code = line[1:].strip()
                for name in codes.get(code, ()):
                    changes[name].append((time, line[0]))
    return changes


def value_at(changes, time):
    """Return the value that a signal holds at a time, after its changes at that time."""
    low, high = 0, len(changes) - 1
    found = "x"
    while low <= high:
        middle = (low + high) // 2
        if changes[middle][0] <= time:
            found = changes[middle][1]
            low = middle + 1
        else:
            high = middle - 1
    return found


def as_hex(bits, width):
    if any(bit in "xz" for bit in bits):
        return "x" * ((width + 3) // 4)
    return f"{int(bits, 2):0{(width + 3) // 4}x}"


def main():
    changes = read_dump(sys.argv[1])
    rising = [time for time, value in changes["clk"] if value == "1"]
    releases = [time for time, value in changes["rst_n"] if value == "1"]
    for number, release in enumerate(releases):
        edges = [time for time in rising if time > release]
        earlier = [time for time in rising if time <= release]
        if len(edges) < AFTER or not earlier:
            continue
        period = edges[1] - edges[0]
        offset = release - earlier[-1]
        print(f"release {number}: rst_n rises at {release / 1000:.3f} ns, {offset} ps after a rising clock edge "
              f"(period {period} ps)")
        print("  edge  time (ns)  cycle  valid in  stage1 stage2  top_rst_n  staged  model_reset  pcs  model")
        for index, time in enumerate(earlier[-BEFORE:] + edges[:AFTER]):
            label = index - BEFORE + 1
            label = "  " if label <= 0 else f"P{label}"
            sampled = as_hex(value_at(changes["serdes_valid"], time - 1), 8)
            cycle = int(value_at(changes["cycle"], time), 2)
            row = [label, f"{time / 1000:9.3f}", f"{cycle:6d}", f"{sampled:>8}",
                   f"{value_at(changes['stage1'], time):>6}", f"{value_at(changes['stage2'], time):>6}",
                   f"{value_at(changes['top_rst_n'], time):>9}",
                   f"{as_hex(value_at(changes['staged_valid'], time), 8):>6}",
                   f"{value_at(changes['model_reset'], time):>11}",
                   f"{as_hex(value_at(changes['pcs_valid'], time), 8):>4}",
                   f"{as_hex(value_at(changes['model_valid'], time), 8):>5}"]
            print("  " + "  ".join(row))

        # events of each lane until the next release
        end = releases[number + 1] if number + 1 < len(releases) else None
        print("  after the release (cycle, or - for none):")
        print("  lane  first marker_seen  locked  deskew_restart falls  gearbox overflows")
        for lane in range(8):
            def first(name, level, bit=lane, width=8):
                for time, value in changes[name]:
                    if time <= release or (end is not None and time >= end):
                        continue
                    value = value.rjust(width, "0")
                    if value[width - 1 - bit] == level:
                        return int(value_at(changes["cycle"], time), 2)
                return "-"
            def all_locked():
                for time, value in changes["lock"]:
                    if time <= release or (end is not None and time >= end):
                        continue
                    value = value.rjust(32, "0")
                    if value[31 - 4 * lane - 3:32 - 4 * lane] == "1111":
                        return int(value_at(changes["cycle"], time), 2)
                return "-"
            overflows = sum(1 for time, value in changes["gearbox_overflow"]
                            if time > release and (end is None or time < end) and value.rjust(8, "0")[7 - lane] == "1")
            print(f"  {lane:4d}  {str(first('marker_seen', '1')):>17}  {str(all_locked()):>6}  "
                  f"{str(first('deskew_restart', '0')):>20}  {overflows:>17}")

    # first cycle in which the block's valids leave the model's
    block = changes["pcs_valid"]
    model = changes["model_valid"]
    times = sorted({time for time, _ in block} | {time for time, _ in model})
    compare_from = releases[0] if releases else 0
    for time in times:
        if time < compare_from:
            continue
        seen = value_at(block, time)
        expected = value_at(model, time)
        if "x" not in seen + expected and seen != expected and value_at(changes["model_reset"], time) == "0":
            cycle = int(value_at(changes["cycle"], time), 2)
            print(f"pcs_valid first differs from the model at {time / 1000:.3f} ns (cycle {cycle}): "
                  f"{as_hex(seen, 8)} against {as_hex(expected, 8)}")
            break
    else:
        print("pcs_valid never differs from the model after the first release")


if __name__ == "__main__":
    main()
