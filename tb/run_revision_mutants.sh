#!/usr/bin/env bash
# Mutants in the REVISION logic of the ECO revision (B0)
set -uo pipefail

# Usage: tb/run_revision_mutants.sh [--out DIR] [-j N]
#
# The sign-off draws its mutants over all modules and control logic, and drew
# none in the REVISION read of B0. This draw takes every bit of that logic's
# constants: each bit of the value that the read returns (0x10), each bit of
# the address 0x07 that the read case matches, and the read arm returning 0. Each mutant is a run-time
# setting of a harness copy of the build's register file, so that each build
# compiles once: the read value is XORed with +mutant_value, the case item is
# ADDR_REVISION XORed with +mutant_address, and +mutant_arm_off=1 makes the
# arm return 0. With no setting the harness is the build's RTL, and every run
# of the build's design file must pass on it first.
#
# A mutant is caught when a run of the locked bench fails on it. Survivors
# must each be listed, with the reason, in tb/revision_survivors.txt; an
# unlisted survivor, a listed mutant that is caught, a harness that does not
# compile or a run without a verdict fails.
out=build/revision_mutants
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    -j) jobs=$2; shift 2 ;;
    *) echo "revision mutants: unknown option $1" >&2; exit 2 ;;
  esac
done
survivors_file=${SURVIVORS:-tb/revision_survivors.txt}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=()
for model in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  path=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_$model.v
  if [ ! -f "$path" ]; then
    echo "revision mutants: FAIL no cell model at $path"
    exit 1
  fi
  cell_models+=("$path")
done
if [ ! -f "$survivors_file" ]; then
  echo "revision mutants: FAIL no list of survivors $survivors_file"
  exit 1
fi

# design file, folder of its patched RTL, and the harness edits of each build
builds=(
  "b0 designs/rx_pma_eco.json build/eco/rtl"
)

field() {
  python3 - "$1" "$2" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
if sys.argv[2] == "bench":
    print(" ".join(design["bench"]["files"]))
elif sys.argv[2] == "period":
    print(next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"))
elif sys.argv[2] == "defines":
    defines = design["bench"].get("defines") or {}
    print(" ".join(f"+define+{name}={value}" for name, value in defines.items()))
elif sys.argv[2] == "runs":
    # runs that read REVISION first
    runs = design["bench"]["plusargs"]
    first = [run for run in runs if any(name in run for name in ("test=resets", "test=reset_sweep", "test=mode_write"))]
    print("\n".join(first + [run for run in runs if run not in first]))
else:
    print(" ".join(design["files"]))
EOF
}

# Write the harness copy of register_file.sv for a build, or fail.
harness() {
  python3 - "$1" "$2" <<'EOF'
import sys

build, path = sys.argv[1], sys.argv[2]
text = open(path).read()
decl = """  // REVISION mutants, set at run time (tb/run_revision_mutants.sh)
  logic [7:0] mutant_value;
  logic [7:0] mutant_address;
  logic       mutant_arm_off;
  initial begin
    if (!$value$plusargs("mutant_value=%h", mutant_value)) mutant_value = '0;
    if (!$value$plusargs("mutant_address=%h", mutant_address)) mutant_address = '0;
    if (!$value$plusargs("mutant_arm_off=%d", mutant_arm_off)) mutant_arm_off = 1'b0;
  end

  // read data
  always_comb begin"""
edits = [("  // read data\n  always_comb begin", decl),
         ("        ADDR_REVISION: begin", "        ADDR_REVISION ^ mutant_address: begin"),
         ("          read_data[7:0] = revision;",
          "          read_data[7:0] = mutant_arm_off ? 8'h00 : revision ^ mutant_value;")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"revision mutants: FAIL {path} holds {text.count(old)} copies of {old.strip()!r}, not one")
    text = text.replace(old, new)
open(path, "w").write(text)
EOF
}

# mutants of a build: name and plusargs
mutants() {
  local build=$1
  local bit
  for bit in 0 1 2 3 4 5 6 7; do
    printf 'value_bit%d +mutant_value=%02x\n' "$bit" $((1 << bit))
  done
  echo "arm_off +mutant_arm_off=1"
  for bit in 0 1 2 3 4 5 6 7; do
    printf 'address_bit%d +mutant_address=%02x\n' "$bit" $((1 << bit))
  done
}

# Run the build's runs in order on one setting; print "caught RUN", "survives"
# or "no verdict RUN".
judge() {
  local folder=$1
  local name=$2
  local setting=$3
  local period=$4
  shift 4
  local run
  local log
  local index=0
  for run in "$@"; do
    index=$((index + 1))
    log=$folder/logs/${name}_$index.log
    # shellcheck disable=SC2086
    timeout 600 "$folder/obj/bench" $run $setting "+period_ns=$period" > "$log" 2>&1
    if grep -q '^BENCH FAIL' "$log"; then
      echo "caught $run"
      return
    fi
    if ! grep -q '^BENCH PASS' "$log"; then
      echo "no verdict $run"
      return
    fi
  done
  echo "survives"
}

status=0
mkdir -p "$out"
report=$out/report.txt
: > "$report"
for entry in "${builds[@]}"; do
  read -r build design source <<< "$entry"
  folder=$out/$build
  echo "== $build: $design"
  if [ ! -d "$source" ]; then
    echo "   no RTL in $source (make eco-rtl): FAIL"
    status=1
    continue
  fi
  rm -rf "$folder"
  mkdir -p "$folder/logs"
  cp -r "$source" "$folder/rtl"
  if ! harness "$build" "$folder/rtl/register_file.sv"; then
    status=1
    continue
  fi
  echo "   building the harness"
  # shellcheck disable=SC2046,SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module rx_pma_tb -j "$jobs" \
    --output-groups "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(field "$design" defines) -I"$folder/rtl" \
    --Mdir "$folder/obj" -o bench "${cell_models[@]}" macros/fakeregfile_128x64.sv \
    $(for file in $(field "$design" files); do echo "$folder/rtl/$(basename "$file")"; done) \
    $(field "$design" bench) > "$folder/build.log" 2>&1; then
    echo "   the harness does not build, see $folder/build.log: FAIL"
    status=1
    continue
  fi
  period=$(field "$design" period)
  mapfile -t runs < <(field "$design" runs)

  # Every run passes on the harness with no mutant set.
  clean=$(judge "$folder" clean "" "$period" "${runs[@]}")
  if [ "$clean" != survives ]; then
    echo "   the harness without a mutant ends '$clean': FAIL"
    status=1
    continue
  fi
  echo "   all ${#runs[@]} runs pass without a mutant"

  # Judge the mutants, a few at a time.
  mapfile -t list < <(mutants "$build")
  pids=()
  for line in "${list[@]}"; do
    read -r name setting <<< "$line"
    ( verdict=$(judge "$folder" "$name" "$setting" "$period" "${runs[@]}"); echo "$build $name $verdict" > "$folder/logs/$name.verdict" ) &
    pids+=($!)
    if [ ${#pids[@]} -ge "$jobs" ]; then
      wait "${pids[0]}"
      pids=("${pids[@]:1}")
    fi
  done
  wait
  for line in "${list[@]}"; do
    read -r name setting <<< "$line"
    cat "$folder/logs/$name.verdict" >> "$report"
  done
done

# Compare the survivors with the list.
caught=$(grep -c ' caught ' "$report")
total=$(wc -l < "$report")
echo "revision mutants: $caught of $total caught"
while read -r build name verdict rest; do
  listed=$(grep -E "^$build $name " "$survivors_file" | head -1)
  case $verdict in
    caught) [ -n "$listed" ] && { echo "   $build $name is listed as a survivor but is caught: FAIL"; status=1; } ;;
    survives)
      if [ -n "$listed" ]; then
        echo "   $build $name survives, listed: ${listed#"$build $name "}"
      else
        echo "   $build $name survives and is not listed: FAIL"
        status=1
      fi ;;
    *) echo "   $build $name: $verdict $rest: FAIL"; status=1 ;;
  esac
done < "$report"
[ $status -eq 0 ] && echo "revision mutants: passes" || echo "revision mutants: FAIL"
exit $status
