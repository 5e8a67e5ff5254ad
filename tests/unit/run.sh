#!/usr/bin/env bash
# Unit benches: each runs on the RTL and must pass, then on a mutated copy
# and must fail, so that each is seen to catch the fault it is written for.
#   lane_counters: the top's draw left bit 29 of lane 1's holding register
#   stuck at 0 (survivor 14 of the draw on commit 0953f8e), which no bench
#   vector reaches.
set -u
cd "$(dirname "$0")/../.."
out=${UNIT_OUT:-build/unit}
mkdir -p "$out"
failed=0

run() {
  local name=$1 source=$2 expect=$3
  local log=$out/$name.log
  if ! iverilog -g2012 -o "$out/$name.vvp" "tests/unit/${name%%.*}_tb.sv" "$source" > "$log" 2>&1; then
    echo "FAIL $name: iverilog, see $log"
    failed=$((failed + 1))
    return
  fi
  vvp -n "$out/$name.vvp" >> "$log" 2>&1
  local verdict
  verdict=$(grep -E '^UNIT (PASS|FAIL)' "$log" | tail -n 1)
  case "$expect:$verdict" in
    pass:"UNIT PASS"*|fail:"UNIT FAIL"*) echo "PASS $name ($verdict)" ;;
    *) echo "FAIL $name: expected a $expect, got '${verdict:-no verdict}', see $log"; failed=$((failed + 1)) ;;
  esac
}

run lane_counters rtl/top/jre_lane_counters.sv pass

# The drawn mutant, held to 0 at bit 29
mutant=$out/lane_counters_held29.sv
sed 's/      held <= value_last;/      held <= value_last \& ~(48'"'"'d1 << 29);/' rtl/top/jre_lane_counters.sv > "$mutant"
if cmp -s rtl/top/jre_lane_counters.sv "$mutant"; then
  echo "FAIL lane_counters.held29: the mutation did not apply"
  failed=$((failed + 1))
else
  run lane_counters.held29 "$mutant" fail
fi

echo "$failed failed"
[ $failed -eq 0 ]
