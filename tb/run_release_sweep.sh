#!/usr/bin/env bash
# Core reset release swept over the SerDes word cadence
set -uo pipefail

# Usage: tb/run_release_sweep.sh [--out DIR] [-j N] [--periods "NS ..."]
# Runs +test=resets with its first reset in traffic moved by 0 to 31 cycles,
# one whole cadence of 32 cycles, on the design's RTL, which must pass, and on
# a core released one edge early (the planted fault reset_first_stage) and one
# edge late (tests/cases/reset_release/third_stage.patch), where the release
# probe of that reset must fail.
out=build/release_sweep
jobs=4
periods=""
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    -j) jobs=$2; shift 2 ;;
    --periods) periods=$2; shift 2 ;;
    *) echo "run_release_sweep: unknown option $1" >&2; exit 2 ;;
  esac
done
if [ -z "$periods" ]; then
  periods=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"))')
fi
run=$(python3 -c 'import json; print(next(r for r in json.load(open("design.json"))["bench"]["plusargs"] if r.startswith("+test=resets ")))')
if [ -z "$run" ]; then
  echo "run_release_sweep: FAIL design.json has no resets run"
  exit 1
fi
builds="clean early late"
declare -A patches=([clean]="" [early]=tests/cases/bench_faults/reset_first_stage.patch
                    [late]=tests/cases/reset_release/third_stage.patch)

# Build the bench on each release.
for build in $builds; do
  folder=$out/$build
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  if [ -n "${patches[$build]}" ] && ! patch -s -p1 -d "$folder" < "${patches[$build]}"; then
    echo "run_release_sweep: FAIL ${patches[$build]} does not apply"
    exit 1
  fi
  echo "== building the $build release"
  if ! tb/build_bench.sh design.json "$folder" -j "$jobs"; then
    echo "run_release_sweep: FAIL the $build build stops, see $folder/build.log"
    exit 1
  fi
done

# Run every shift at every period on every build.
echo "== $run with the release moved by 0 to 31 cycles at $periods ns"
for period in $periods; do
  for build in $builds; do
    for shift in $(seq 0 31); do
      echo "$build $period $shift"
    done
  done
done | xargs -P "$jobs" -L 1 sh -c '
  log=$0/$1/resets_$2_$3.log
  # shellcheck disable=SC2086
  timeout 300 "$0/$1/obj/bench" '"$run"' +release_shift=$3 +period_ns=$2 > "$log" 2>&1
' "$out"

# Judge each run: the design passes, and the probe of the moved reset catches
# both faulty releases.
failed=0
summary=$out/summary.txt
: > "$summary"
for period in $periods; do
  for build in $builds; do
    caught=0
    for shift in $(seq 0 31); do
      log=$out/$build/resets_${period}_$shift.log
      verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
      if [ "$build" = clean ]; then
        if [ "$verdict" = "BENCH PASS" ]; then
          caught=$((caught + 1))
        else
          echo "   clean release, shift $shift at $period ns: ${verdict:-no verdict}: FAIL"
          failed=$((failed + 1))
        fi
      elif [[ "$verdict" == "BENCH FAIL"* ]] && grep -q 'release probe 1: gearbox overflows' "$log"; then
        caught=$((caught + 1))
      else
        echo "   $build release, shift $shift at $period ns not caught by the probe of the moved reset: FAIL"
        failed=$((failed + 1))
      fi
    done
    if [ "$build" = clean ]; then
      line="$period ns, design's release: $caught of 32 shifts pass"
    else
      line="$period ns, release one edge $build: $caught of 32 shifts caught by the probe of the moved reset"
    fi
    echo "   $line"
    echo "$line" >> "$summary"
  done
done
if [ $failed -ne 0 ]; then
  echo "run_release_sweep: $failed runs wrong: FAIL"
  exit 1
fi
echo "run_release_sweep: every shift passes on the design and catches both faulty releases"
