#!/usr/bin/env bash
# Fault for the counter read check: a copy of the register block that takes
# again in the cycle after a take, while the load from the holding registers
# is pending. The bench's jre_count_read_checker must flag it in the apb run.
# Exits 0 when the checker flags the fault, 1 otherwise.
set -u
cd "$(dirname "$0")/../.."

out=${FAULT_OUT:-build/faults/count_read}
mkdir -p "$out/rtl"
cp rtl/top/jre_core_regs.sv "$out/rtl/"
line='assign count_take = act \&\& !req_write \&\& is_counter_low;'
sed -i "s/$line/assign count_take = (act || count_wait) \&\& !req_write \&\& is_counter_low;/" "$out/rtl/jre_core_regs.sv"
if cmp -s rtl/top/jre_core_regs.sv "$out/rtl/jre_core_regs.sv"; then
  echo "fault: the take line was not found in rtl/top/jre_core_regs.sv"
  exit 1
fi

top=$(ls rtl/top/*.sv | grep -v jre_core_regs.sv | tr '\n' ' ')
BENCH_OUT=$out/bench BENCH_SOURCES="rtl/common/*.sv rtl/lane/*.sv rtl/policy/*.sv $top $out/rtl/jre_core_regs.sv rtl/models/*.sv tb/*.sv" \
  scripts/run_bench.sh apb > "$out/bench.txt" 2>&1
if grep -q "counter read take while a load is pending" "$out/bench/logs/apb.log"; then
  grep -m 1 "counter read take while a load is pending" "$out/bench/logs/apb.log"
  echo "fault: flagged by the counter read check"
  exit 0
fi
echo "fault: NOT flagged, see $out/bench/logs/apb.log"
exit 1
