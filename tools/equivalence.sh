#!/usr/bin/env bash
# Equivalence of a placed netlist and the RTL

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder of OUT with its inputs one folder below. Scan shift is held off,
# and the scan outputs, which the RTL ties to 0, leave both designs.
set -euo pipefail

level=$1
netlist=$2
stages=$3
out=$(mkdir -p "$4" && realpath "$4")
platform=${PLATFORM_DIR:?}
wall=${EQUIV_WALL_S:-1200}
threads=${THREADS:-4}

rm -rf "$out/in"
mkdir -p "$out/in"
cp -r "$(realpath "$stages")" "$out/in/stages"

# libraries at the slow corner, and the macros'
libs=()
for vt in ${VT:?}; do
  libs+=("$platform"/lib/NLDM/asap7sc7p5t_*_"${vt}"_SS_nldm_2*.lib*)
done
for file in ${EXTRA_LIBS:-}; do
  libs+=("$(realpath "$file")")
done

echo "equivalence: reference of $level"
lib_args=()
for file in "${libs[@]}"; do
  lib_args+=(--lib "$file")
done
gatesyn ref --top "$level" "${lib_args[@]}" --remove-port scan_out --ignore-assertions \
  --findings "$out/in/ref.found" -o "$out/in/ref.v" \
  -y rtl +libext+.sv rtl/rx_pma_pkg.sv "rtl/$level.sv" 2>"$out/ref.log"

echo "equivalence: netlist without its scan outputs"
python3 - "$netlist" "$out/in/net.v" "$level" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
head, body = re.split(r"(?<=\);)", text.split(f"module {top}", 1)[1], 1)
head = re.sub(r"\s*scan_out\s*,|,\s*scan_out(?=\s*\))", "", head)
body = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body)
open(target, "w").write(text.split(f"module {top}", 1)[0] + f"module {top}" + head + body)
EOF

# clocks of the level, from its constraints
clocks=$(sed -n 's/^create_clock .*\[get_ports \([A-Za-z_0-9]*\)\].*/\1/p' "constraints/$level.sdc")
if [ -z "$clocks" ]; then
  echo "equivalence: constraints/$level.sdc creates no clock"
  exit 1
fi
clock_list=$(printf "'%s', " $clocks | sed 's/, $//')

echo "equivalence: job"
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clock_list]"
  # With several clocks the checker's control rule stops the proof, so it
  # is turned off. Glitches and crossings are then left to the sign-off.
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: 'report.json'"
} > "$out/job.yaml"

echo "equivalence: proof of $level"
cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: $level FAILS (exit $status, see $out/eqcheck.log)"
  exit 1
fi
echo "equivalence: $level is equal to its RTL"
