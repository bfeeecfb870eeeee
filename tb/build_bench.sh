#!/usr/bin/env bash
# Bench build in Verilator, as the sign-off builds it
set -uo pipefail

# Usage: tb/build_bench.sh DESIGN FOLDER [-j N] [--trace] [--top MODULE] [FILE ...]
# Builds the bench of a design file on the RTL copy in FOLDER/rtl, with the
# design's bench defines, into FOLDER/obj/bench. --trace adds a waveform dump
# of four levels, and --top with more files builds another top around it.
design=$1
folder=$2
shift 2
jobs=4
top=""
trace=()
extra=()
while [ $# -gt 0 ]; do
  case $1 in
    -j) jobs=$2; shift 2 ;;
    --trace) trace=(--trace --trace-depth 4 --trace-max-width 256); shift ;;
    --top) top=$2; shift 2 ;;
    -*) echo "build_bench: unknown option $1" >&2; exit 2 ;;
    *) extra+=("$1"); shift ;;
  esac
done

flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=()
for model in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  path=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_$model.v
  if [ ! -f "$path" ]; then
    echo "build_bench: no cell model at $path" >&2
    exit 1
  fi
  cell_models+=("$path")
done

# Read the file lists and defines of the design file.
fields=$(python3 - "$design" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
print(" ".join(f"+define+{name}={value}" for name, value in (bench.get("defines") or {}).items()))
print(bench["top"])
PYTHON
) || { echo "build_bench: $design cannot be read" >&2; exit 1; }
rtl_files=$(sed -n 1p <<< "$fields")
bench_files=$(sed -n 2p <<< "$fields")
defines=$(sed -n 3p <<< "$fields")
top=${top:-$(sed -n 4p <<< "$fields")}

# shellcheck disable=SC2046,SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module "$top" "${trace[@]}" -j "$jobs" \
  --output-groups "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $defines -I"$folder/rtl" \
  --Mdir "$folder/obj" -o bench "${cell_models[@]}" macros/fakeregfile_128x64.sv \
  $(for file in $rtl_files; do echo "$folder/rtl/$(basename "$file")"; done) $bench_files "${extra[@]}" \
  > "$folder/build.log" 2>&1
