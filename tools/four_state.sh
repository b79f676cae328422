#!/usr/bin/env bash
# Four-state run in Poppy
#
# Usage: tools/four_state.sh [+PLUSARG ...]
# Runs the top-level bench's four_state run from an all-unknown start and
# exits non-zero when the run fails. Plusargs go to the run, for example
# +x_pin=scan_mode to see the check fail on a floating test input.

set -u
cd "$(dirname "$0")/.."

build=${FOUR_STATE_BUILD:-build/four_state}
# PERIOD_NS sets the core clock period, such as a speed grade's
period_ns=${PERIOD_NS:-0.709}
run_timeout=300
mkdir -p "$build"

cell_dir=${ASAP7_CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
cell_models=()
for f in "$cell_dir"/asap7sc7p5t_*_RVT_*.v; do
  [ -e "$f" ] && cell_models+=(-v "$f")
done
if [ ${#cell_models[@]} -eq 0 ]; then
  echo "FOUR-STATE FAIL: no ASAP7 cell models in $cell_dir (set ASAP7_CELL_MODELS)"
  exit 1
fi
if ! command -v poppy > /dev/null; then
  echo "FOUR-STATE FAIL: poppy is not on PATH"
  exit 1
fi

# Registers and memories start unknown: no two-state start
BENCH_START=x
# shellcheck source=tools/bench_simulator.sh
source tools/bench_simulator.sh

echo "elaborating hogfish_cmr_tb in $(poppy --version 2>&1 | head -n 1)"
if ! team_build hogfish_cmr_tb "$build/top" tb/cmr_tb_pkg.sv tb/hogfish_cmr_tb.sv > "$build/elab.log" 2>&1; then
  echo "FOUR-STATE FAIL: elaboration failed, see $build/elab.log"
  grep -iE 'error' "$build/elab.log" | head -n 10
  exit 1
fi

log=$build/four_state.log
echo "running +test=four_state $* (log $log)"
started=$(date +%s.%N)
team_run hogfish_cmr_tb "$build/top" +test=four_state "+period_ns=$period_ns" "$@" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $started" | bc)

# Show the findings: unknown outputs, data report, errors
grep -E 'released|unknown|reset:|ERROR|^run four_state' "$log" | sed 's/^/  /'

last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
control_x=$(grep -c 'control output unknown after reset' "$log")
errors=$(grep -c '^ERROR' "$log")
printf 'simulator exit %d, %d errors, %d cycles with an unknown control output, %.1f s\n' \
  "$status" "$errors" "$control_x" "$seconds"
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$errors" -eq 0 ] && ! grep -q 'BENCH FAIL' "$log"; then
  echo "FOUR-STATE PASS"
  exit 0
fi
echo "FOUR-STATE FAIL"
exit 1
