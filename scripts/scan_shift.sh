#!/usr/bin/env bash
# Scan shift simulation of a placed level
#
# usage: scripts/scan_shift.sh LEVEL [--netlist FILE] [--full]
#   LEVEL is lane, policy or top. The netlist is written from build/LEVEL/place.odb
#   into build/dft/LEVEL unless FILE is given. By default only the cells that can
#   reach a scan, clock or enable pin are simulated; --full keeps every cell.

set -u

cd "$(dirname "$0")/.."

level=""
netlist=""
full=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --full) full=(--full); shift ;;
    -h|--help) sed -n '2,8p' "$0"; exit 0 ;;
    lane|policy|top) level=$1; shift ;;
    *) echo "scan_shift: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ -z "$level" ]; then
  echo "scan_shift: give a level (lane, policy or top)" >&2
  exit 2
fi

passed=0
failed=0
note() { if [ "$1" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi; }
finish() {
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ] && exit 0
  exit 1
}

# Count the PASS and FAIL lines of one step's log
tally() {
  local log=$1
  passed=$((passed + $(grep -c '^PASS' "$log")))
  failed=$((failed + $(grep -c '^FAIL' "$log")))
}

database=build/$level/place.odb
if [ -n "$netlist" ]; then
  work=build/dft/$level-$(basename "$netlist" .v)
  case "$(realpath -m "$netlist")" in
    "$(realpath -m "$work")"/*) echo "scan_shift: keep $netlist outside $work, which is cleared" >&2; exit 2 ;;
  esac
else
  work=build/dft/$level
fi
rm -rf "$work"
mkdir -p "$work"
echo "scan_shift: $level, work folder $work"

# Find the platform's cell models
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
if [ ! -f "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" ]; then
  echo "FAIL models: no ASAP7 cell models in $cells"
  note 1
  finish
fi

# Write the netlist and the master pin list from the placed database
if [ ! -f "$database" ]; then
  echo "FAIL netlist: $database is missing"
  note 1
  finish
fi
if [ -n "$netlist" ] && [ ! -f "$netlist" ]; then
  echo "FAIL netlist: $netlist is missing"
  note 1
  finish
fi
written=$work/netlist.v
[ -n "$netlist" ] && cp "$netlist" "$written"
echo "netlist: openroad on $database"
DFT_DATABASE=$database DFT_NETLIST=$written DFT_PINS=$work/pins.txt \
  timeout 300 openroad -exit -no_splash -no_init -threads 1 scripts/scan_shift_netlist.tcl \
  > "$work/netlist.log" 2>&1
status=$?
grep '^netlist:' "$work/netlist.log"
if [ $status -ne 0 ] || [ ! -s "$written" ] || [ ! -s "$work/pins.txt" ]; then
  tail -n 5 "$work/netlist.log"
  echo "FAIL netlist: openroad exited with $status, see $work/netlist.log"
  note 1
  finish
fi
echo "PASS netlist: $written"
note 0

# Trace the chains and write the testbench
timeout 120 python3 scripts/scan_shift_tb.py --level "$level" --netlist "$written" \
  --pins "$work/pins.txt" --out "$work" --sequential-models "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "${full[@]}" 2>&1 | tee "$work/trace.log"
status=${PIPESTATUS[0]}
tally "$work/trace.log"
if [ $status -ne 0 ] && ! grep -q '^FAIL' "$work/trace.log"; then
  echo "FAIL trace: tracer exited with $status"
  note 1
fi
if [ ! -f "$work/scan_shift_tb.v" ]; then
  echo "trace: no testbench was written"
  finish
fi

# Compile with the platform's cell models and the project's SRAM models
models=(rtl/models/*.sv)
libraries=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_*.v "$cells/empty.v" "$work/sequential_untimed.v")
echo "compile: iverilog on ${#libraries[@]} cell model files, ${#models[@]} SRAM models"
timeout 300 iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$work/scan_shift_tb.v" "$work/stubs.v" "${models[@]}" "${libraries[@]}" "$work/netlist_sim.v" \
  > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20
  echo "FAIL compile: iverilog exited with $status, see $work/compile.log"
  note 1
  finish
fi
echo "PASS compile: $work/scan_shift.vvp"
note 0

# Shift
echo "shift: vvp, clocks at 10 ns, scan_en = 1"
timeout 600 vvp -n "$work/scan_shift.vvp" 2>&1 | tee "$work/shift.log"
status=${PIPESTATUS[0]}
tally "$work/shift.log"
if [ $status -ne 0 ] || ! grep -q '^shift: done' "$work/shift.log"; then
  echo "FAIL shift: vvp exited with $status before the end"
  note 1
fi

finish
