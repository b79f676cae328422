#!/usr/bin/env bash
# Release 1.3 bench on the release 1.2 design

set -u
cd "$(dirname "$0")/.."

mode=${1:-}
if [ "$mode" != rtl ] && [ "$mode" != netlist ]; then
  echo "usage: tests/eco2_reason.sh rtl|netlist"
  exit 1
fi

work=build/eco2_tb
source_copy=${REASON_SOURCE:-build/eco1/src}
reason=$work/reason_src
logs=$work/reason_$mode
runs=(reset_tap config)
period_ns=0.709

# Build the reason copy: the release 1.1 copy with the 1.3 bench patch alone
if [ ! -d "$source_copy/rtl" ] || [ ! -d "$source_copy/tb" ]; then
  echo "REASON FAIL: $source_copy is missing, run make eco1-src"
  exit 1
fi
echo "copying $source_copy to $reason"
rm -rf "$reason" "$logs"
mkdir -p "$work" "$logs"
cp -r "$source_copy" "$reason"
rm -f "$reason/.patched" "$reason/patch.log"
cp eco/eco2/design.json "$reason/design.json"
echo "applying eco/eco2/tb.patch"
patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$reason" -i "$PWD/eco/eco2/tb.patch" > "$logs/patch.log" 2>&1
status=$?
sed 's/^/  /' "$logs/patch.log"
if [ $status -ne 0 ] || grep -qiE 'offset|fuzz|reject|ignoring' "$logs/patch.log"; then
  echo "REASON FAIL: eco/eco2/tb.patch does not apply cleanly"
  exit 1
fi

# Run the two runs on the RTL
if [ "$mode" = rtl ]; then
  bench=$PWD/$work/reason_bench
  echo "running ${runs[*]} on the RTL of $source_copy"
  (cd "$reason" && BENCH_BUILD=$bench tb/run_bench.sh "${runs[@]}") > "$logs/bench.log" 2>&1
  grep -E '^(PASS|FAIL) ' "$logs/bench.log" | sed 's/^/  /'
  for run in "${runs[@]}"; do
    cp "$bench/verilator/logs/$run.log" "$logs/$run.log" 2> /dev/null
  done
fi

# Run the two runs on the routed netlist, gate level
if [ "$mode" = netlist ]; then
  netlist=${NETLIST:-build/spare/flow/final.v}
  if [ ! -s "$netlist" ]; then
    echo "REASON FAIL: no netlist at $netlist"
    exit 1
  fi
  cell_dir=${ASAP7_CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
  library=()
  for model in "$cell_dir"/asap7sc7p5t_*_RVT_*.v; do
    [[ $model == *_SEQ_* ]] || library+=(-v "$(realpath "$model")")
  done
  if [ ${#library[@]} -eq 0 ]; then
    echo "REASON FAIL: no ASAP7 cell models in $cell_dir (set ASAP7_CELL_MODELS)"
    exit 1
  fi

  # Write the registers' own models and the L and SL wrappers of the scan check
  # The kit's flop models race on a zero-delay clock tree, and the kit has
  # models of its R cells only.
  echo "writing the cell models of flow/check_scan.py for $netlist"
  if ! python3 -c 'import sys; sys.path.insert(0, "flow"); import check_scan
check_scan.write_models(open(sys.argv[1]).read(), sys.argv[2])' "$netlist" "$logs/cells.v"; then
    echo "REASON FAIL: no cell models for $netlist"
    exit 1
  fi

  # Start from zero, as the sign-off gate-level runs do
  # From an unknown start the scan chains leave scan_out unknown, which fails
  # every run in its first cycles. The activity hook runs a netlist from a zero
  # start, and NETLIST_START=x selects the four-state netlist hook instead.
  simulate=tools/simulate_activity.sh
  if [ "${NETLIST_START:-zero}" = x ]; then
    simulate=tools/simulate_netlist.sh
  fi

  for run in "${runs[@]}"; do
    {
      realpath "$netlist" "$logs/cells.v" "$reason"/rtl/macros/*.v
      printf '%s\n' "${library[@]}"
      realpath "$reason/tb/cmr_tb_pkg.sv" "$reason/tb/hogfish_cmr_tb.sv"
      echo "+test=$run"
      echo "+period_ns=$period_ns"
    } > "$logs/$run.args"
    echo "running $run on $netlist ($simulate)"
    started=$(date +%s)
    THREADS=${THREADS:-4} timeout "${NETLIST_TIMEOUT:-7200}" "$simulate" "$logs/$run.args" hogfish_cmr_tb \
      > "$logs/$run.log" 2>&1
    echo "  exit $?, $(($(date +%s) - started)) s"
  done
fi

# Judge the logs
# Each new check must fail with its own message, and no other check may fail.
python3 - "$logs" <<'EOF'
import re
import sys
from pathlib import Path

logs = Path(sys.argv[1])
idcode = re.compile(r"IDCODE .* read 10c3a001, expected 20c3a001 \(version 1, expected 2\)$")
revision = re.compile(r"status result revision \[27:24\] read 0, expected 2$")
status = re.compile(r"status of lane \d+ answered ([0-9a-fx]{16}) last 1, expected result ([0-9a-fx]{12})$")
verdict = re.compile(r"^ERROR: .*: run \w+ failed with \d+ errors$")


def revision_alone(line):
    match = status.search(line)
    if not match or "x" in match.group(1) + match.group(2):
        return False
    result = int(match.group(1), 16) & ((1 << 48) - 1)
    return result ^ int(match.group(2), 16) == 2 << 24


passed = True
for run, check, own in (("reset_tap", "IDCODE version", idcode), ("config", "status revision", revision)):
    path = logs / f"{run}.log"
    text = path.read_text(errors="replace") if path.exists() else ""
    errors = [line for line in text.splitlines() if line.startswith("ERROR") and not verdict.match(line)]
    ended = [line for line in text.splitlines() if line.startswith(("run ", "BENCH "))]
    print(f"{run}: {len(errors)} error lines")
    for line in errors[:6] + ended[-2:]:
        print(f"  {line}")
    others = [line for line in errors if not own.search(line) and not revision_alone(line)]
    if not text:
        print(f"  FAIL: no log of {run}")
        passed = False
    elif not any(own.search(line) for line in errors):
        print(f"  FAIL: the {check} check did not fail with its own message")
        passed = False
    elif not ended or ended[-1] != "BENCH FAIL":
        print(f"  FAIL: {run} did not end with BENCH FAIL")
        passed = False
    elif others:
        print(f"  FAIL: {len(others)} errors other than the revision, first: {others[0]}")
        passed = False
    else:
        print(f"  the {check} check failed with its own message, and only the revision differs")
print("REASON PASS" if passed else "REASON FAIL")
sys.exit(0 if passed else 1)
EOF
