#!/usr/bin/env bash
# Hand-off views of one revision of the engine

set -euo pipefail

revision=${HANDOFF_REVISION:?}
export HANDOFF_TOP=${HANDOFF_TOP:?} HANDOFF_LANE=${HANDOFF_LANE:?} HANDOFF_POLICY=${HANDOFF_POLICY:?}
export HANDOFF_OUT=${HANDOFF_OUT:-build/handoff/$revision}
gds=${HANDOFF_GDS:?}
limit=${HANDOFF_TIMEOUT:-3600}
logs=build/handoff/logs/$revision

# Hold every session to the thread count, since the flow's session setup takes FLOW_THREADS
threads=${HANDOFF_THREADS:-2}
export FLOW_THREADS=$threads

# Read back what the folder holds, and write nothing, with --check
check_only=0
[ "${1:-}" = "--check" ] && check_only=1

fail() {
    echo "handoff: $revision: FAILED: $*" >&2
    exit 1
}

# Run one tool session into its log and echo its progress lines
run() {
    local name=$1
    shift
    echo "handoff: $revision: $name started $(date -u +%H:%M:%S), log in $logs/$name.log"
    if ! timeout "$limit" "$@" > "$logs/$name.log" 2>&1; then
        grep -E '^handoff(-check)?:|ERROR|Error' "$logs/$name.log" | tail -n 20 || true
        fail "$name, see $logs/$name.log"
    fi
    grep -E '^handoff(-check)?:' "$logs/$name.log" || true
}

outputs="jre_top.gds jre_top.lef jre_top_SS.lib jre_top_TT.lib jre_top_FF.lib jre_top.v jre_lane.v jre_policy.v
    jre_top.spef jre_lane.spef jre_policy.spef jre_top_func.sdc jre_top_shift.sdc"
if [ $check_only = 0 ]; then
    # Check the inputs, naming every one that is missing or empty
    inputs="$HANDOFF_TOP/final.odb $HANDOFF_TOP/final.spef $HANDOFF_TOP/final.v $gds"
    for level in "$HANDOFF_LANE:jre_lane" "$HANDOFF_POLICY:jre_policy"; do
        folder=${level%%:*}
        module=${level##*:}
        inputs="$inputs $folder/final.gds"
        for suffix in .lef .v .spef _SS.lib _TT.lib _FF.lib; do
            inputs="$inputs $folder/views/$module$suffix"
        done
    done
    missing=""
    for file in $inputs; do
        [ -s "$file" ] || missing="$missing $file"
    done
    if [ -n "$missing" ]; then
        [ -n "${HANDOFF_HINT:-}" ] && echo "handoff: $revision: $HANDOFF_HINT" >&2
        fail "missing or empty inputs:$missing"
    fi

    # Start from an empty set of outputs
    mkdir -p "$HANDOFF_OUT" "$logs"
    for name in $outputs manifest.txt; do
        rm -f "$HANDOFF_OUT/$name"
    done

    # Copy the layout, the netlists and the parasitics
    cp "$gds" "$HANDOFF_OUT/jre_top.gds"
    cp "$HANDOFF_TOP/final.v" "$HANDOFF_OUT/jre_top.v"
    cp "$HANDOFF_TOP/final.spef" "$HANDOFF_OUT/jre_top.spef"
    for level in "$HANDOFF_LANE:jre_lane" "$HANDOFF_POLICY:jre_policy"; do
        cp "${level%%:*}/views/${level##*:}.v" "${level%%:*}/views/${level##*:}.spef" "$HANDOFF_OUT/"
    done
    echo "handoff: $revision: copied the GDS, the netlists and the SPEF into $HANDOFF_OUT"

    # Write each corner's model in a session of its own, and the constraints of each mode
    openroad="openroad -exit -no_splash -no_init -threads $threads"
    for corner in SS TT FF; do
        run "views_$corner" env BLOCK=top HANDOFF_CORNER=$corner $openroad flow/lib/handoff_views.tcl
    done
    for mode in func shift; do
        run "sdc_$mode" env BLOCK=top HANDOFF_MODE=$mode $openroad flow/lib/handoff_sdc.tcl
    done
fi

# Fail on an output that is missing or empty
mkdir -p "$logs"
missing=""
for name in $outputs; do
    [ -s "$HANDOFF_OUT/$name" ] || missing="$missing $name"
done
[ -z "$missing" ] || fail "missing or empty outputs in $HANDOFF_OUT:$missing"

# Read every output back in fresh sessions
run check_views env HANDOFF_CHECK=views openroad -exit -no_splash -no_init -threads "$threads" flow/lib/handoff_check.tcl
for mode in func shift; do
    run "check_$mode" env HANDOFF_CHECK=$mode sta -no_splash -exit -threads "$threads" flow/lib/handoff_check.tcl
done
run check_gds klayout -zz -r flow/lib/handoff_gds.py -rd gds="$HANDOFF_OUT/jre_top.gds" -rd lef="$HANDOFF_OUT/jre_top.lef" \
    -rd lane_gds="$HANDOFF_LANE/final.gds" -rd policy_gds="$HANDOFF_POLICY/final.gds"

if [ $check_only = 1 ]; then
    echo "handoff: $revision: every output in $HANDOFF_OUT reads back"
    exit 0
fi

# List what the folder holds and where it came from
{
    echo "Zeravshan-JRE hand-off, $revision revision, written by flow/lib/handoff.sh $(date -u +%Y-%m-%dT%H:%M:%SZ)"
    echo "Commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)$(git diff --quiet 2>/dev/null || echo ', with uncommitted changes')"
    echo "Top database $HANDOFF_TOP/final.odb, GDS $gds"
    echo "Lane $HANDOFF_LANE, policy $HANDOFF_POLICY"
    echo
    echo "The engine's netlist is jre_top.v with one jre_policy.v and four instances of jre_lane.v"
    echo "(u_lane0 to u_lane3). The SRAMs (fakeram7_256x34, fakeregfile_128x64, fakeram_256x128) are"
    echo "the kit's fakeram views and have no layout in jre_top.gds."
    echo "The flow extracts one RC set (the kit's rcx_patterns.rules has one model), so jre_top.spef"
    echo "serves SS, TT and FF alike; jre_lane.spef and jre_policy.spef belong to each instance of"
    echo "their partition (read_spef -path)."
    echo
    for name in $outputs; do
        printf '%-18s %12d  %s\n' "$name" "$(stat -c %s "$HANDOFF_OUT/$name")" "$(sha256sum "$HANDOFF_OUT/$name" | cut -d' ' -f1)"
    done
} > "$HANDOFF_OUT/manifest.txt"
echo "handoff: $revision: every output reads back; wrote $HANDOFF_OUT/manifest.txt"
