#!/usr/bin/env bash
# Register port bench in the simulator
set -uo pipefail

# Usage: tb/run_register_port.sh [--rtl DIR] [--out DIR]
# The bench's lines are printed as it runs and kept in DIR/run.log.
rtl=rtl
out=build/register_port
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "run_register_port: unknown option $1" >&2; exit 2 ;;
  esac
done
if [ -z "${SIM_RUN:-}" ]; then
  echo "run_register_port: FAIL SIM_RUN names no simulator"
  exit 1
fi
models=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
rm -rf "$out"
mkdir -p "$out"

# Write the file list: the clock gate's cell model, the package, the port
# with its folder searched for the modules below it, and the bench.
files=$out/files.f
cat > "$files" <<EOF
$models/asap7sc7p5t_SEQ_RVT_TT_220101.v
+incdir+$rtl
-y $rtl
+libext+.sv+.v
$rtl/rx_pma_pkg.sv
$rtl/reset_sync.sv
$rtl/register_port.sv
tb/register_port_tb.sv
EOF
for path in "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$rtl/rx_pma_pkg.sv" "$rtl/reset_sync.sv" \
  "$rtl/register_port.sv" tb/register_port_tb.sv; do
  if [ ! -f "$path" ]; then
    echo "run_register_port: FAIL no file $path"
    exit 1
  fi
done
echo "run_register_port: register_port of $rtl, log in $out/run.log"

# Run the bench and take its last verdict. The run takes about a second, so
# five minutes means a hang.
log=$out/run.log
timeout 300 "$SIM_RUN" --top register_port_tb --files "$files" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
verdict=$(grep -E '^REGISTER PORT (PASS|FAIL)' "$log" | tail -1)
if [ "$status" -eq 0 ] && [ "$verdict" = "REGISTER PORT PASS" ]; then
  echo "run_register_port: pass"
  exit 0
fi
echo "run_register_port: FAIL ${verdict:-no verdict}, exit $status"
exit 1
