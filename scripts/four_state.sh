#!/usr/bin/env bash
# Four-state simulation of the control outputs after reset

# Usage: four_state.sh OUT [--patch FILE] [--netlist TOP.v PARTITION.v ...]
# Runs the RTL, a patched copy of it, or the netlists of every level, and
# fails when a control output is X or Z after reset or the run cannot finish.
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
out=$1
shift
patch=""
netlists=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch=$(realpath "$2"); shift 2 ;;
    --netlist) shift; while [ $# -gt 0 ] && [ "${1#--}" = "$1" ]; do netlists+=("$(realpath "$1")"); shift; done ;;
    *) echo "four state: unknown option $1" >&2; exit 2 ;;
  esac
done
if [ -z "${SIM_RUN:-}" ]; then
  echo "four state: FAIL SIM_RUN names no simulator"
  exit 1
fi
models=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
rm -rf "$out"
mkdir -p "$out"
files=$out/files.f

# cell models, for the clock gates of the RTL and the cells of a netlist
for model in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  path=$models/asap7sc7p5t_$model.v
  if [ ! -f "$path" ]; then
    echo "four state: FAIL no cell model $path"
    exit 1
  fi
  echo "$path" >> "$files"
done
echo "$project/macros/fakeregfile_128x64.sv" >> "$files"

if [ ${#netlists[@]} -gt 0 ]; then
  # Put every cell on the threshold that the models describe.
  index=0
  for netlist in "${netlists[@]}"; do
    if [ ! -f "$netlist" ]; then
      echo "four state: FAIL no netlist $netlist"
      exit 1
    fi
    copy=$out/netlist_$index.v
    index=$((index + 1))
    sed -E -e 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' -e '/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;/d' "$netlist" > "$copy"
    echo "$copy" >> "$files"
    echo "four state: netlist $netlist"
  done
  gate=--gate
else
  # RTL in the design's order, or a patched copy of it
  sources=$project
  if [ -n "$patch" ]; then
    cp -r "$project/rtl" "$out/rtl"
    patch -s -p1 -d "$out" < "$patch"
    sources=$out
    echo "four state: RTL patched with $patch"
  fi
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$project/design.json" \
    | sed "s|^|$sources/|" > "$out/design_files.f"

  # Add the modules that a patch brings in a file of their own.
  for source in "$sources"/rtl/*.sv; do
    if ! grep -qxF "$source" "$out/design_files.f"; then
      echo "four state: $source added by the patch"
      sed -i "1a $source" "$out/design_files.f"
    fi
  done
  cat "$out/design_files.f" >> "$files"
  gate=""
fi
echo "$project/scripts/four_state_tb.sv" >> "$files"

# The core period of the design file's clock clk, in ns
period=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' "$project/design.json") || {
  echo "four state: FAIL no period of clk in design.json"
  exit 1
}
echo "four state: core period $period ns, from design.json"

echo "four state: simulating, log in $out/sim.log"
status=0
"$SIM_RUN" --top four_state_tb --files "$files" $gate "+core_period_ns=$period" > "$out/sim.log" 2>&1 || status=$?
grep -E "^(ERROR: .*)?four state:" "$out/sim.log" | sed -E 's/^ERROR: [^ ]+ //' || true
if [ $status -ne 0 ] || ! grep -q "^four state: pass" "$out/sim.log"; then
  echo "four state: FAIL (simulator exit $status)"
  exit 1
fi
echo "four state: passes"
