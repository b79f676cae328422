#!/usr/bin/env bash
# Lane clock gating check in Poppy

set -u
cd "$(dirname "$0")/.."

build=${GATING_BUILD:-build/gating}
top=cmr_clock_gating_tb
run_timeout=300
threads=${GATING_THREADS:-3}
mkdir -p "$build"

# Read the kit cell models in place, as the bench runs do
cell_dir=${ASAP7_CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
cell_models=()
for f in "$cell_dir"/asap7sc7p5t_*_RVT_*.v; do
  [ -e "$f" ] && cell_models+=(-v "$f")
done
if [ ${#cell_models[@]} -eq 0 ]; then
  echo "GATING CHECK FAIL: no ASAP7 cell models in $cell_dir (set ASAP7_CELL_MODELS)"
  exit 1
fi
if ! command -v poppy > /dev/null; then
  echo "GATING CHECK FAIL: poppy is not on PATH"
  exit 1
fi

# List the sources
printf '%s\n' -f rtl/files.f "${cell_models[@]}" tb/cmr_tb_pkg.sv tb/cmr_clock_gating_tb.sv > "$build/sources.args"

# Compile and run from the four-state start
log=$build/$top.log
echo "running $top in $(poppy --version 2>&1 | head -n 1), log $log"
started=$(date +%s.%N)
timeout "$run_timeout" poppy sim -f "$build/sources.args" --top "$top" --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" --cache "$build/cache" "$@" 2>&1 |
  tee "$log"
status=${PIPESTATUS[0]}
seconds=$(echo "$(date +%s.%N) - $started" | bc)

# Judge the run by its exit, its errors and its last verdict
errors=$(grep -c '^ERROR' "$log")
verdict=$(grep -E '^GATING (PASS|FAIL)' "$log" | tail -n 1)
printf 'simulator exit %d, %d error lines, %.1f s\n' "$status" "$errors" "$seconds"
if [ "$status" -eq 0 ] && [ "$errors" -eq 0 ] && [[ "$verdict" == "GATING PASS"* ]]; then
  echo "GATING CHECK PASS"
  exit 0
fi
[ -z "$verdict" ] && echo "no verdict line in $log"
echo "GATING CHECK FAIL"
exit 1
