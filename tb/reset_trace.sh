#!/usr/bin/env bash
# Waveforms of the resets run around each core reset release
set -uo pipefail

# Usage: tb/reset_trace.sh [--out DIR] [--fault PATCH] [--seed N] PERIOD ...
# Builds the bench in Verilator, as the sign-off runs it, with a waveform
# dump, on the design's RTL or on a copy with a planted fault, then runs
# +test=resets at each core period given and prints the cycles around every
# release of rst_n from the dump.
out=build/reset_trace
fault=""
seed=11
periods=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    -*) echo "reset_trace: unknown option $1" >&2; exit 2 ;;
    *) periods+=("$1"); shift ;;
  esac
done
if [ ${#periods[@]} -eq 0 ]; then
  echo "reset_trace: FAIL no core period given"
  exit 1
fi

# Copy the RTL and plant the fault.
name=${fault:+$(basename "$fault" .patch)}
folder=$out/${name:-clean}
rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl "$folder/rtl"
if [ -n "$fault" ] && ! patch -s -p1 -d "$folder" < "$fault"; then
  echo "reset_trace: FAIL $fault does not apply"
  exit 1
fi

# Build the bench with the dump.
echo "== building the bench on ${name:-the unpatched RTL}"
if ! tb/build_bench.sh design.json "$folder" --trace --top reset_trace_top tb/reset_trace_top.sv; then
  echo "reset_trace: FAIL the build stops, see $folder/build.log"
  exit 1
fi

# Run the resets run at each period and print the releases.
status=0
run=$(python3 -c 'import json,sys; print(next(r for r in json.load(open("design.json"))["bench"]["plusargs"] if r.startswith("+test=resets ")))')
run=$(echo "$run" | sed -E "s/\+seed=[0-9]+/+seed=$seed/; s/\+verilator\+seed\+[0-9]+/+verilator+seed+$seed/")
for period in "${periods[@]}"; do
  log=$folder/resets_$period.log
  dump=$folder/resets_$period.vcd
  echo "== $run at $period ns"
  # shellcheck disable=SC2086
  timeout 600 "$folder/obj/bench" $run "+period_ns=$period" "+dump=$dump" > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  echo "   ${verdict:-no verdict, see $log}"
  [ -n "$verdict" ] || status=1
  if ! python3 tb/reset_trace.py "$dump" > "$folder/resets_$period.txt"; then
    echo "reset_trace: FAIL the dump $dump cannot be read"
    status=1
    continue
  fi
  cat "$folder/resets_$period.txt"
done
exit $status
