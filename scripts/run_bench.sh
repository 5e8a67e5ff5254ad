#!/usr/bin/env bash
# Build the top-level bench once and play every run
#
# usage: scripts/run_bench.sh [--cases DIR] [--no-build] [RUN ...]
#   RUN names a vector set (normal, beats, ...); with none given, every run is played.
#   BENCH_SOURCES replaces the design file list, e.g. to try a partial build.
#   BENCH_OUT moves the build and results folder from build/tb.

set -u

cd "$(dirname "$0")/.."

runs_all=(normal beats loops blanking depth banks stalls rules apb resets workload siblings+nulls nulls)
period_ns=1.066
budget_s=40
cases=tests/cases
build=1
runs=()

while [ $# -gt 0 ]; do
  case "$1" in
    --cases) cases=$2; shift 2 ;;
    --no-build) build=0; shift ;;
    -h|--help) sed -n '2,7p' "$0"; exit 0 ;;
    -*) echo "run_bench: unknown option $1" >&2; exit 2 ;;
    *) runs+=("$1"); shift ;;
  esac
done
[ ${#runs[@]} -eq 0 ] && runs=("${runs_all[@]}")

out=${BENCH_OUT:-build/tb}
obj=$out/obj
logs=$out/logs
mkdir -p "$logs"

patterns=(${BENCH_SOURCES:-rtl/common/*.sv rtl/lane/*.sv rtl/policy/*.sv rtl/top/*.sv rtl/models/*.sv tb/*.sv})

# Build the bench
if [ $build -eq 1 ]; then
  files=()
  for pattern in "${patterns[@]}"; do
    matched=($pattern)
    if [ ! -e "${matched[0]}" ]; then
      echo "build: no file matches $pattern"
      echo "0 passed, ${#runs[@]} failed"
      exit 1
    fi
    files+=("${matched[@]}")
  done
  includes=()
  for dir in $(dirname "${files[@]}" | sort -u); do includes+=("-I$dir"); done

  echo "build: verilator on ${#files[@]} files into $obj"
  start=$(date +%s)
  if ! verilator --binary --timing -O2 -j 4 -Wno-fatal --timescale 1ns/1ps \
        --top-module jre_top_tb -Mdir "$obj" "${includes[@]}" "${files[@]}" \
        > "$out/build.log" 2>&1; then
    tail -n 30 "$out/build.log"
    echo "build: failed, see $out/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  echo "build: done in $(( $(date +%s) - start )) s"
fi

if [ ! -x "$obj/Vjre_top_tb" ]; then
  echo "build: $obj/Vjre_top_tb is missing"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Play each run
passed=0
failed=0
total_ms=0
for run in "${runs[@]}"; do
  log=$logs/$run.log
  missing=""
  for kind in core apb; do
    [ -f "$cases/$run.$kind.hex" ] || missing="$missing $cases/$run.$kind.hex"
  done
  if [ -n "$missing" ]; then
    echo "FAIL $run: missing$missing"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s%N)
  timeout 120 "$obj/Vjre_top_tb" "+test=$run" "+cases=$cases" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  elapsed_ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$((total_ms + elapsed_ms))

  # Skip the simulator's closing report, which starts with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  summary=$(grep -F "run $run: " "$log" | grep -E '^run [^ ]+: [0-9]+ mismatches' | tail -n 1 | sed 's/^run [^ ]*: //')
  figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  seconds=$(printf '%d.%02d' $((elapsed_ms / 1000)) $(( (elapsed_ms % 1000) / 10 )))
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "PASS $run ($seconds s) $figure"
    passed=$((passed + 1))
  else
    reason=${summary:-$(grep "^run $run: " "$log" | tail -n 1 | sed "s/^run $run: //")}
    reason=${reason:-$last}
    [ $status -eq 124 ] && reason="timed out"
    echo "FAIL $run ($seconds s, exit $status): $reason, see $log"
    failed=$((failed + 1))
  fi
done

total_s=$(printf '%d.%02d' $((total_ms / 1000)) $(( (total_ms % 1000) / 10 )))
echo "runs took $total_s s together"
if [ ${#runs[@]} -eq ${#runs_all[@]} ] && [ $total_ms -gt $((budget_s * 1000)) ]; then
  echo "FAIL budget: the runs took $total_s s, over $budget_s s"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
