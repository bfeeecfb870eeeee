#!/usr/bin/env bash
# Simulation of a bench from a file list

# Usage: run_sim.sh --top BENCH --files LIST [--gate] [--seed N] [+PLUSARG ...]
# Runs in four states and exits non-zero when the run fails or the bench
# reports an error. --gate leaves the cell models' timing out. Plusargs go to
# the bench as they are.
set -euo pipefail

top=""
files=""
gate=0
seed=1
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --files) files=$2; shift 2 ;;
    --gate) gate=1; shift ;;
    --seed) seed=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "run_sim: unknown option $1" >&2; exit 2 ;;
  esac
done
if [ -z "$top" ] || [ ! -f "$files" ]; then
  echo "run_sim: needs --top and an existing --files list" >&2
  exit 2
fi

options=(sim -f "$files" --top "$top" --seed "$seed" --threads "${SIM_THREADS:-4}" --timescale 1ns/1ps)
if [ $gate -eq 1 ]; then
  options+=(-nospecify)
fi
options+=("${plusargs[@]}")
echo "run_sim: poppy ${options[*]}"
exec poppy "${options[@]}"
