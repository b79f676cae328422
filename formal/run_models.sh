#!/usr/bin/env bash
# Protocol model runs
set -u

here="$(cd "$(dirname "$0")" && pwd)"
build="${MODEL_BUILD_DIR:-$here/../build/formal}"
threads="${MODEL_THREADS:-4}"
limit="${MODEL_TIME_LIMIT:-240}"
failures=0

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur for the model checker)"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# Build one configuration and run it
# Arguments: run name, model file, expected result (pass, or an extended
# regular expression for the assertion that must fail), then NAME=VALUE
# constant overrides. The threads race, so a failing run may report any one
# of several errors.
check() {
  local name="$1" model="$2" expect="$3"
  shift 3
  local source="$build/$name.m" log="$build/$name.log"

  echo "== $name: $model $*"
  cp "$here/$model" "$source" || { failures=$((failures + 1)); return; }
  for setting in "$@"; do
    local constant="${setting%%=*}" value="${setting#*=}"
    if ! grep -q "^  $constant : .*;" "$source"; then
      echo "FAIL: $name has no constant $constant"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source"
  done

  if ! rumur --quiet --threads "$threads" --output "$build/$name.c" "$source" \
     || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL: $name does not build"
    failures=$((failures + 1))
    return
  fi

  local start end status
  start=$(date +%s)
  timeout "$limit" "$build/$name" >"$log" 2>&1
  status=$?
  end=$(date +%s)
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name timed out after $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS: $name, $states ($((end - start)) s wall)"
    else
      echo "FAIL: $name, see $log"
      grep -A2 "error trace for" "$log" | tail -1
      grep "not hit" "$log"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -A2 "error trace for" "$log" | grep -Eq "$expect"; then
      echo "PASS: $name fails as expected with \"$expect\" ($states)"
    else
      echo "FAIL: $name was expected to fail with \"$expect\", see $log"
      failures=$((failures + 1))
    fi
  fi
}

# Configuration messages
check config config.m pass
check config_liveness config.m pass RESETS=false
check config_registered_ready config.m \
  "response tag out of order|response word without a request|header where the data word belongs|data word where a header belongs" \
  REGISTERED_READY=true

# Counter lane
check lane counter_lane.m pass
check lane_busy counter_lane.m pass BUSY_LIMIT=2
check lane_review counter_lane.m pass REVIEW_TRAFFIC=true
check lane_review_no_share counter_lane.m "access starved" REVIEW_TRAFFIC=true SHARE_READ=false

if [ "$failures" -ne 0 ]; then
  echo "models: $failures run(s) failed"
  exit 1
fi
echo "models: all runs passed"
