#!/usr/bin/env bash
# Bench runs of one build in the simulator
set -uo pipefail

# Usage: tb/run_bench.sh DESIGN [--out DIR] [--period NS] [--only TEST]
# The core period is the design file's unless --period gives another grade's;
# --only runs the one entry of the design file whose +test is TEST.
design=""
out=""
period=""
only=""
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    -*) echo "run_bench: unknown option $1" >&2; exit 2 ;;
    *) design=$1; shift ;;
  esac
done
if [ -z "$design" ] || [ ! -f "$design" ]; then
  echo "run_bench: FAIL no design file '${design}'"
  exit 1
fi
if [ -z "${SIM_RUN:-}" ]; then
  echo "run_bench: FAIL SIM_RUN names no simulator"
  exit 1
fi
out=${out:-build/bench/$(basename "$design" .json)}
models=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
rm -rf "$out"
mkdir -p "$out"

# Write the file list: cell models for the clock gates and ties, the SRAM
# model, the RTL with its folders searched for includes and modules, the
# bench with its defines. A file named there that is missing stops the run.
files=$out/files.f
if ! python3 - "$design" "$models" > "$files" <<'EOF'
import json
import os
import sys

design = json.load(open(sys.argv[1]))
models = sys.argv[2]
bench = design["bench"]
lines = [f"{models}/asap7sc7p5t_SEQ_RVT_TT_220101.v", f"{models}/asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
         "macros/fakeregfile_128x64.sv"]
for folder in dict.fromkeys(os.path.dirname(path) for path in design["files"]):
    lines += [f"+incdir+{folder}", f"-y {folder}"]
lines.append("+libext+.sv+.v")
for name, value in (bench.get("defines") or {}).items():
    lines.append(f"+define+{name}={value}")
lines += design["files"] + bench["files"]
for line in lines:
    path = line.split()[-1]
    if not line.startswith("+") and not os.path.exists(path):
        sys.exit(f"run_bench: FAIL no file {path}")
print("\n".join(lines))
EOF
then
  echo "run_bench: FAIL the file list of $design cannot be written"
  exit 1
fi
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
if [ -z "$period" ]; then
  period=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' "$design")
fi
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
if [ -n "$only" ]; then
  mapfile -t runs < <(printf '%s\n' "${runs[@]}" | grep -E "^\+test=$only( |\$)")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "run_bench: FAIL $design lists no run${only:+ named $only}"
  exit 1
fi
echo "run_bench: $design, ${#runs[@]} runs at a core period of $period ns, logs in $out"

# Run each entry and take its last verdict.
passed=0
failed=0
for run in "${runs[@]}"; do
  log=$out/$(echo "$run" | tr -s ' +' '_' | sed 's/^_//').log
  # shellcheck disable=SC2086
  "$SIM_RUN" --top "$top" --files "$files" $run +period_ns="$period" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "   pass  $run"
  else
    failed=$((failed + 1))
    echo "   FAIL  $run: ${verdict:-no verdict}, exit $status"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
