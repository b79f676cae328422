#!/usr/bin/env bash
# Activity simulation

set -euo pipefail
args_file=$1
top=$2
shift 2
work=$(dirname "$args_file")

# Keep the version line beside the run, for its note
poppy --version > "$work/simulator.txt" 2>&1

# Start every register and memory word at zero, so that the activity does not
# rest on how an unknown start resolves before the reset. The seed is fixed,
# because the bench draws from $urandom.
exec poppy sim -f "$args_file" --top "$top" --timescale 1ns/1ps -nospecify --x-initial 0 \
  --seed "${ACTIVITY_SEED:-1}" --threads "${THREADS:-3}" --build-threads "${THREADS:-3}" --cache "$work/cache" "$@"
