#!/usr/bin/env python3
"""Check the workload run's throughput against a speed grade's goal.

Usage: grade_throughput.py LOG GOAL_GBPS PERIOD_NS

The log is that of one workload run (tb/run_bench.sh --only workload). It
passes only with BENCH PASS, a FIGURE throughput_gbps line of at least the
goal, and a FIGURE cycles line; every other case fails, a missing line too.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: grade_throughput.py LOG GOAL_GBPS PERIOD_NS")
    log, goal, period = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    try:
        text = open(log).read()
    except OSError as error:
        print(f"grade throughput: FAIL cannot read {log}: {error}")
        return 1
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    figures = re.findall(r"^FIGURE throughput_gbps ([0-9.]+)\s*$", text, re.M)
    cycles = re.findall(r"^FIGURE cycles ([0-9]+)\s*$", text, re.M)
    if not verdicts or verdicts[-1] != "PASS":
        print(f"grade throughput: FAIL the run at {period} ns ends without BENCH PASS")
        return 1
    if len(figures) != 1 or len(cycles) != 1:
        print(f"grade throughput: FAIL the run at {period} ns gives {len(figures)} throughput and "
              f"{len(cycles)} cycle figures, not one each")
        return 1
    throughput = float(figures[0])
    # 800 bits a cycle at the period is the most that the port can carry.
    ceiling = 800.0 / period
    verdict = "passes" if throughput >= goal else "FAIL"
    print(f"grade throughput: {verdict} at {period} ns: {throughput:.2f} Gb/s against the goal of "
          f"at least {goal:.2f} (800 bits every cycle give {ceiling:.2f}), {cycles[0]} cycles")
    return 0 if throughput >= goal else 1


if __name__ == "__main__":
    sys.exit(main())
