# Testbench hooks for Poppy, sourced by tb/run_bench.sh
#
# BENCH_START picks the start state of the design: x (four-state, the
# default), zero, or random:SEED (two-state).

bench_start=${BENCH_START:-x}

team_build() {
  local top=$1 dir=$2
  shift 2
  mkdir -p "$dir"
  printf '%s\n' -f rtl/files.f "${cell_models[@]}" "$@" > "$dir/sources.args"
  poppy elab -f "$dir/sources.args" --top "$top" --timescale 1ns/1ps --build-threads 4 --cache "$dir/cache"
}

team_run() {
  local top=$1 dir=$2
  shift 2
  local start=()
  case $bench_start in
    x) ;;
    zero) start=(--x-initial 0) ;;
    random:*) start=("--two-state=$bench_start" --two-state-module hogfish_cmr --two-state-module cmr_meter_lane) ;;
  esac
  timeout "$run_timeout" poppy sim -f "$dir/sources.args" --top "$top" --timescale 1ns/1ps \
    --threads 4 --cache "$dir/cache" "${start[@]}" "$@"
}
