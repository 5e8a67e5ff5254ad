#!/usr/bin/env bash
# Formal checks of mutants that the benches cannot reach
#
# usage: tests/formal/prove.sh [--out DIR] [--timeout SECONDS] NAME...
#   NAME is a check from the table below, or "all" for every proof followed by
#   every control, which must then fail with a counterexample.

set -u

cd "$(dirname "$0")/../.."

out=build/formal
timeout=900
names=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    -h|--help) sed -n '2,6p' "$0"; exit 0 ;;
    -*) echo "prove: unknown option $1" >&2; exit 2 ;;
    *) names+=("$1"); shift ;;
  esac
done
[ ${#names[@]} -gt 0 ] || { sed -n '2,6p' "$0"; exit 2; }

# Resolve the output folder, since patch refuses to write through a symbolic link
out=$(realpath -m "$out")

# Checks: name, harness, patch under tests/formal/mutants/ or "-"
# A harness ending in _pair holds the original module and the patched copy side by side.
# Any other harness takes the patched file in place of the original.
# lookup_eco_pair and lookup_eco_credits are lookup_pair.sv and lookup_credits.sv with ECO_LOOKUP defined.
checks="
join_hit_a_stuck1          join_pair       join_hit_a_stuck1
join_answer_b4_inverted    join_pair       join_answer_b4_inverted
join_action_take_stuck1    join_pair       join_action_take_stuck1
join_take_valid_stuck0     join_pair       join_take_valid_stuck0
rule_port_pending_cleared  rule_port_pair  rule_port_pending_cleared
rule_start_idle            rule_start      -
lookup_load_send_stuck1    lookup_pair     lookup_load_send_stuck1
lookup_eco_load_send_stuck1  lookup_eco_pair  lookup_eco_load_send_stuck1
lookup_credits_idle        lookup_credits  -
lookup_eco_credits_idle    lookup_eco_credits  -
path_stack_reference       path_stack_check  -
path_stack_refill_kept_stuck1  path_stack_check  path_stack_refill_kept_stuck1
"
controls="
join_hit_a_stuck0          join_pair       join_hit_a_stuck0
rule_port_pending_kept     rule_port_pair  rule_port_pending_kept
rule_start_busy_unset      rule_start      rule_start_busy_unset
lookup_load_send_stuck0    lookup_pair     lookup_load_send_stuck0
lookup_eco_load_send_stuck0  lookup_eco_pair  lookup_eco_load_send_stuck0
lookup_credits_send_stuck0  lookup_credits  lookup_credits_send_stuck0
lookup_eco_credits_send_stuck0  lookup_eco_credits  lookup_eco_credits_send_stuck0
path_stack_refill_kept_stuck0  path_stack_check  path_stack_refill_kept_stuck0
"

join_files="rtl/policy/jre_policy_join.sv rtl/policy/jre_policy_head_fifo.sv rtl/policy/jre_policy_fifo.sv
  rtl/policy/jre_answer_fifo.sv rtl/policy/jre_tag_compare.sv rtl/top/jre_link_regs.sv rtl/lane/jre_lookup_port.sv"
rule_port_files="rtl/policy/jre_rule_port.sv rtl/top/jre_rule_sequencer.sv"
rule_start_files="rtl/top/jre_core_regs.sv rtl/top/jre_lane_cfg.sv rtl/top/jre_lane_counters.sv rtl/common/jre_sync2.sv
  rtl/top/jre_rule_sequencer.sv rtl/policy/jre_rule_port.sv"
lookup_files="rtl/lane/jre_lookup_port.sv rtl/top/jre_link_regs.sv rtl/policy/jre_policy_input.sv
  rtl/policy/jre_policy_head_fifo.sv rtl/policy/jre_policy_fifo.sv"
# The ECO copy of the lookup port is made by make eco-rtl
lookup_eco_files="build/eco/rtl/lane/jre_lookup_port.sv rtl/top/jre_link_regs.sv rtl/policy/jre_policy_input.sv
  rtl/policy/jre_policy_head_fifo.sv rtl/policy/jre_policy_fifo.sv"
path_stack_files="rtl/lane/jre_path_stack.sv rtl/lane/jre_stack_ram.sv rtl/common/jre_clock_gate.sv tests/formal/icg_formal.sv
  tests/formal/fakeram7_256x34_tracked.sv"

# Run one check and print its result line
run_check() {
  local name=$1 line harness patch files work=$out/$1
  line=$(printf '%s\n%s\n' "$checks" "$controls" | awk -v name="$name" '$1 == name')
  if [ -z "$line" ]; then
    echo "ERROR $name: no such check"
    return 2
  fi
  read -r _ harness patch <<<"$line"
  case "$harness" in
    join_pair) files=$join_files ;;
    rule_port_pair) files=$rule_port_files ;;
    rule_start) files=$rule_start_files ;;
    lookup_pair | lookup_credits) files=$lookup_files ;;
    lookup_eco_pair | lookup_eco_credits) files=$lookup_eco_files ;;
    path_stack_check) files=$path_stack_files ;;
  esac
  echo "prove: $name in $harness"
  rm -rf "$work"
  mkdir -p "$work"

  # Apply the patch to a copy
  local list="" file source module
  if [ "$patch" != - ]; then
    patch=tests/formal/mutants/$patch.patch
    source=$(sed -n 's|^--- a/\([^[:space:]]*\).*|\1|p' "$patch" 2>/dev/null)
    if [ -z "$source" ] || ! patch --quiet --fuzz=0 -o "$work/$(basename "$source")" "$source" "$patch" >"$work/patch.log" 2>&1; then
      echo "ERROR $name: $patch does not apply (see $work/patch.log)"
      return 2
    fi
    if [[ $harness == *_pair ]]; then
      # Rename the mutant's module, and keep the original in the list
      module=$(basename "$source" .sv)
      mv "$work/$(basename "$source")" "$work/mutant.sv"
      sed -i "s/^module $module\b/module ${module}_mutant/" "$work/mutant.sv"
      if [ "$(grep -c "^module ${module}_mutant\b" "$work/mutant.sv")" != 1 ]; then
        echo "ERROR $name: module $module not found in the patched copy"
        return 2
      fi
      list+="$work/mutant.sv"$'\n'
    else
      files=$(echo $files | tr ' ' '\n' | grep -vx "$source")
      list+="$work/$(basename "$source")"$'\n'
    fi
  fi
  local source_harness=$harness defines=""
  if [[ $harness == lookup_eco_* ]]; then
    source_harness=lookup_${harness#lookup_eco_}
    defines="-D ECO_LOOKUP"
  fi
  for file in $files tests/formal/$source_harness.sv; do
    [ -f "$file" ] || { echo "ERROR $name: $file is missing"; return 2; }
    list+="$PWD/$file"$'\n'
  done

  # Pick the engine
  # Signal correspondence first merges the logic that both copies of a pair share, which
  # leaves PDR a far smaller problem. The path stack check carries its own invariants, so
  # k-induction over 20 cycles closes it.
  local engine="abc &get; &scorr; &put; pdr" depth=""
  if [ "$harness" = path_stack_check ]; then
    engine="smtbmc yices"
    depth="depth 20"
  fi

  # Write the task
  # Registers without a reset start at zero in both copies, as in the sign-off prover.
  cat >"$work/$name.sby" <<EOF
[options]
mode prove
timeout $timeout
$depth

[engines]
$engine

[script]
read_slang $defines --top $source_harness $(echo "$list" | xargs -n1 basename | tr '\n' ' ')
prep -top $source_harness
memory_map
opt_clean
setundef -zero -init

[files]
$list
EOF

  # Run it
  sby -f -d "$work/run" "$work/$name.sby" >"$work/sby.log" 2>&1
  local code=$?
  local done failed
  done=$(grep -o 'DONE (.*' "$work/run/logfile.txt" 2>/dev/null | tail -1)
  failed=$(grep -o 'failed assertion .*' "$work/run/logfile.txt" 2>/dev/null | head -1)
  echo "$name: ${done:-no result, see $work/sby.log}${failed:+, $failed}, $(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1 s/p' "$work/run/logfile.txt" 2>/dev/null | tail -1)"
  return $code
}

failed=0
count=0
if [ "${names[0]}" = all ]; then
  for name in $(echo "$checks" | awk 'NF {print $1}'); do
    count=$((count + 1))
    run_check "$name" || failed=$((failed + 1))
  done
  # Controls must fail with a counterexample
  for name in $(echo "$controls" | awk 'NF {print $1}'); do
    count=$((count + 1))
    run_check "$name"
    if ! grep -q 'DONE (FAIL' "$out/$name/run/logfile.txt" 2>/dev/null; then
      echo "ERROR $name: the control was not refuted"
      failed=$((failed + 1))
    fi
  done
else
  for name in "${names[@]}"; do
    count=$((count + 1))
    run_check "$name" || failed=$((failed + 1))
  done
fi

echo "prove: $((count - failed)) of $count met"
[ $failed -eq 0 ]
