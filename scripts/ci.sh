#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "-- $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Run a sign-off command and require a PASS or PARTIAL verdict
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local verdict
  verdict=$(tail -n 1 "$log")
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*) return 0 ;;
    *) return 1 ;;
  esac
}

mkdir -p build/ci

# Reference model and vectors
step lock signoff lock
step model-selftest make -s model-selftest
step hash-collisions make -s hash-collisions
step rules-load make -s rules-load
step vectors-check make -s vectors-check
step bench scripts/run_bench.sh
step bench-eco make -s bench-eco
step reset-xcheck scripts/reset_xcheck.sh
step unit tests/unit/run.sh
step fault-count-read tests/faults/count_read_take_twice.sh
step fault-lookup-delay python3 scripts/bench_lookup_delay.py
step formal tests/formal/prove.sh --out build/ci/formal all

# Bench, coverage and mutants of every level
for level in lane policy top; do
  step "signoff-function-$level" signoff_step "build/ci/function-$level.log" \
    run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j "$jobs" --out "build/ci/function-$level"
done

# Flow through global placement of the lane, floorplan and scan targets
step place-lane make place-lane FLOW_THREADS="$jobs"
step check-floorplan-lane make check-floorplan-lane
step scan-shift-lane scripts/scan_shift.sh lane

# Constraints and taps of every level
step early-lane signoff_step build/ci/early-lane.log \
  run signoff/lane.toml --early build/lane/place.odb -j "$jobs" --out build/ci/early-lane
step early-policy signoff_step build/ci/early-policy.log \
  run signoff/policy.toml --early build/policy/floorplan.odb -j "$jobs" --out build/ci/early-policy
step synth-top make synth-top FLOW_THREADS="$jobs"
step early-top signoff_step build/ci/early-top.log \
  run signoff/top.toml --early build/top/synth.v -j "$jobs" --out build/ci/early-top

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
