#!/usr/bin/env bash
# Testbench runs
#
# Usage: tb/run_bench.sh [simulator] [RUN ...]
# Without "simulator" every run is built and run in Verilator, the way the
# sign-off check does it. With it, the runs go through the team's simulator,
# whose commands live in tools/bench_simulator.sh.

set -u
cd "$(dirname "$0")/.."

top_runs=(workload virus reset_core reset_time reset_tap reset_all mbist remap busy meter_same config vectors saturation four_state)
unit_runs=(refill random)
tap_runs=(tap)
period_ns=0.709
run_timeout=300

simulator=verilator
if [ "${1:-}" = simulator ]; then
  simulator=team
  shift
fi
if [ $# -gt 0 ]; then
  selected=" $* "
else
  selected=""
fi

build=${BENCH_BUILD:-build/bench}/$simulator
mkdir -p "$build/logs"

# The RTL instantiates a few kit cells; their models are read in place
cell_dir=${ASAP7_CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
cell_models=()
for f in "$cell_dir"/asap7sc7p5t_*_RVT_*.v; do
  cell_models+=(-v "$f")
done
if [ ${#cell_models[@]} -eq 0 ]; then
  echo "no ASAP7 cell models in $cell_dir (set ASAP7_CELL_MODELS)"
  exit 1
fi

# Verilator build and run
verilator_build() {
  local top=$1 dir=$2
  shift 2
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j 4 --build-jobs 4 --top-module "$top" -Mdir "$dir" -o "$top" \
    -f rtl/files.f "${cell_models[@]}" "$@"
}

verilator_run() {
  local top=$1 dir=$2
  shift 2
  timeout "$run_timeout" "$dir/$top" "$@"
}

if [ $simulator = team ]; then
  # shellcheck source=/dev/null
  source tools/bench_simulator.sh
  build_bench=team_build
  run_bench=team_run
else
  build_bench=verilator_build
  run_bench=verilator_run
fi

passed=0
failed=0
run_seconds=0
started=$(date +%s.%N)

# Further plusargs of a run from its entry in design.json (mbist carries its memory faults there)
design_plusargs() {
  [ -f design.json ] || return 0
  python3 -c 'import json, sys
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    words = entry.split()
    if words[0] == "+test=" + sys.argv[1]:
        for word in words[1:]:
            print(word)' "$1"
}

# Whether any run of a bench is selected, so that a bench with none is not built
any_selected() {
  local name
  [ -z "$selected" ] && return 0
  for name in "$@"; do
    [[ "$selected" == *" $name "* ]] && return 0
  done
  return 1
}

# A run passes when its last line of its own is BENCH PASS
judge() {
  local name=$1 log=$2 status=$3 seconds=$4
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" &&
     ! grep -q '%Error' "$log"; then
    printf 'PASS  %-24s %6.1f s\n' "$name" "$seconds"
    passed=$((passed + 1))
  else
    printf 'FAIL  %-24s %6.1f s  (%s)\n' "$name" "$seconds" "$log"
    grep -E 'ERROR|%Error|BENCH FAIL' "$log" | head -n 5 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

run_set() {
  local top=$1 dir=$2
  shift 2
  local name log status t0 t1 extra
  for name in "$@"; do
    if [ -n "$selected" ] && [[ "$selected" != *" $name "* ]]; then
      continue
    fi
    log=$build/logs/$name.log
    mapfile -t extra < <(design_plusargs "$name")
    t0=$(date +%s.%N)
    $run_bench "$top" "$dir" "+test=$name" "${extra[@]}" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    t1=$(date +%s.%N)
    judge "$name" "$log" "$status" "$(echo "$t1 - $t0" | bc)"
    run_seconds=$(echo "$run_seconds + $t1 - $t0" | bc)
  done
}

if any_selected "${top_runs[@]}"; then
  echo "building the top-level bench ($simulator)"
  if ! $build_bench hogfish_cmr_tb "$build/top" tb/cmr_tb_pkg.sv tb/hogfish_cmr_tb.sv > "$build/logs/build_top.log" 2>&1; then
    echo "build failed, see $build/logs/build_top.log"
    grep -E '%Error|error' "$build/logs/build_top.log" | head -n 10
    failed=$((failed + ${#top_runs[@]}))
  else
    run_set hogfish_cmr_tb "$build/top" "${top_runs[@]}"
  fi
fi

if any_selected "${unit_runs[@]}"; then
  echo "building the meter lane bench ($simulator)"
  if ! $build_bench cmr_meter_lane_tb "$build/unit" tb/cmr_tb_pkg.sv tb/cmr_meter_lane_tb.sv > "$build/logs/build_unit.log" 2>&1; then
    echo "build failed, see $build/logs/build_unit.log"
    grep -E '%Error|error' "$build/logs/build_unit.log" | head -n 10
    failed=$((failed + ${#unit_runs[@]}))
  else
    run_set cmr_meter_lane_tb "$build/unit" "${unit_runs[@]}"
  fi
fi

# The test access port bench expects the IDCODE of release 1.3 onwards, so
# without named runs it runs only in the patched copy that make eco2-src writes
if any_selected "${tap_runs[@]}" && { [ -n "$selected" ] || [ -f .patched ]; }; then
  echo "building the test access port bench ($simulator)"
  if ! $build_bench cmr_tap_tb "$build/tap" tb/cmr_tap_tb.sv > "$build/logs/build_tap.log" 2>&1; then
    echo "build failed, see $build/logs/build_tap.log"
    grep -E '%Error|error' "$build/logs/build_tap.log" | head -n 10
    failed=$((failed + ${#tap_runs[@]}))
  else
    run_set cmr_tap_tb "$build/tap" "${tap_runs[@]}"
  fi
fi

finished=$(date +%s.%N)
printf 'runs took %.1f s, %.1f s with the builds\n' "$run_seconds" "$(echo "$finished - $started" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
