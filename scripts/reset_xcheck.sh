#!/usr/bin/env bash
# Reset X check of the engine RTL
#
# usage: scripts/reset_xcheck.sh [--swap FILE]
#   FILE replaces the RTL file of the same name, e.g. a deliberately broken copy.

set -u

cd "$(dirname "$0")/.."

swap=""
while [ $# -gt 0 ]; do
  case "$1" in
    --swap) swap=$2; shift 2 ;;
    -h|--help) sed -n '2,5p' "$0"; exit 0 ;;
    *) echo "reset_xcheck: unknown argument $1" >&2; exit 2 ;;
  esac
done

work=build/dft/xcheck
[ -n "$swap" ] && work=build/dft/xcheck-$(basename "$swap" .sv)
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Collect the sources
files=()
for pattern in rtl/common/*.sv rtl/lane/*.sv rtl/policy/*.sv rtl/top/*.sv rtl/models/*.sv; do
  [ -e "$pattern" ] || fail "sources: no file matches $pattern"
  files+=("$pattern")
done
if [ -n "$swap" ]; then
  [ -f "$swap" ] || fail "sources: $swap is missing"
  name=$(basename "$swap")
  replaced=0
  for index in "${!files[@]}"; do
    if [ "$(basename "${files[$index]}")" = "$name" ]; then
      echo "sources: ${files[$index]} replaced by $swap"
      files[$index]=$swap
      replaced=1
    fi
  done
  [ $replaced -eq 1 ] || fail "sources: no RTL file is named $name"
fi
bench=tests/xcheck/reset_xcheck_tb.sv
[ -f "$bench" ] || fail "sources: $bench is missing"

# Compile
echo "compile: iverilog -g2012 on ${#files[@]} RTL files and $bench"
if ! timeout 120 iverilog -g2012 -s reset_xcheck_tb -o "$work/xcheck.vvp" "${files[@]}" "$bench" \
      > "$work/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/compile.log" | tail -n 20
  fail "compile: see $work/compile.log"
fi

# Simulate
echo "simulate: vvp, every flop starts unknown"
timeout 120 vvp -n "$work/xcheck.vvp" 2>&1 | tee "$work/xcheck.log"
status=${PIPESTATUS[0]}
passed=$(grep -c '^PASS' "$work/xcheck.log")
failed=$(grep -c '^FAIL' "$work/xcheck.log")
if [ "$status" -ne 0 ] || ! grep -q '^xcheck: done' "$work/xcheck.log"; then
  echo "FAIL simulate: vvp exited with $status before the end"
  failed=$((failed + 1))
fi
if [ $((passed + failed)) -eq 0 ]; then
  echo "FAIL simulate: no probe was reported"
  failed=1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
