#!/usr/bin/env bash
# Netlist simulation
#
# Usage: tools/simulate_netlist.sh ARGS_FILE TOP
# Runs a gate-level bench in the simulator: four states, cell models read as
# libraries, specify blocks off. ARGS_FILE lists the sources, a library file
# after each -v.

set -euo pipefail
args_file=$1
top=$2
work=$(dirname "$args_file")
exec poppy sim -f "$args_file" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" --cache "$work/cache"
