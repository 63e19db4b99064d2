#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and closes with a count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status
begin=$SECONDS

# Groups of steps run side by side, so each step leaves its result in a file
# of its own, and the count is taken from those files at the end. A step
# that never ends leaves "running" there and counts as failed.
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    local result
    echo running > build/ci/$name.status
    if "$@" > "$log" 2>&1; then
        echo passed > build/ci/$name.status
        result="PASS  $name ($((SECONDS - start)) s)"
    else
        echo failed > build/ci/$name.status
        result="FAIL  $name ($((SECONDS - start)) s), last lines of $log:
$(tail -15 "$log" | sed 's/^/      /')"
    fi
    echo "$result"
}

# For a check run on a bad input: the step passes only if the command fails
# and prints the check's own failure line, so that a crash or a missing file
# does not count.
fails_with() {
    local pattern=$1
    shift
    local output
    if output=$("$@" 2>&1); then
        echo "$output"
        echo "the check passed on a bad input"
        return 1
    fi
    echo "$output"
    grep -q -- "$pattern" <<< "$output"
}

gate() {
    make --no-print-directory lane_pair-gate GATE_SDC="$1"
}

# Each sign-off run takes the flow's thread count rather than every core,
# since several run at once.
cores=${THREADS:-4}
judge() {
    signoff run -j "$cores" "$@"
}

# The chip's early run reads the partition's views from its global
# placement, so that CI places neither level in detail.
export lane_pair_VIEW_STAGE=3_1_place_global

# MODEL
model() {
    step model python3 model/test_model.py
    step model_bad_input fails_with "AssertionError: tests/cases/model_checks_bad.txt" \
      python3 model/test_model.py tests/cases/model_checks_bad.txt
}

# FLOW THROUGH GLOBAL PLACEMENT
flow() {
    step lane_pair_place_global make --no-print-directory lane_pair-place_global
    step lane_pair_gate gate constraints/lane_pair.sdc
    step lane_pair_gate_bad_input fails_with "GATE FAIL: constraint matches nothing" gate tests/cases/gate_lane_pair_bad.sdc
    step lane_pair_floorplan make --no-print-directory lane_pair-floorplan_check
    step lane_pair_floorplan_bad_input fails_with "floorplan check: lane_pair place: 6 failed" \
      tclsh scripts/floorplan_check.tcl lane_pair tests/cases/floorplan_lane_pair_bad.txt
    step lane_pair_early judge signoff/lane_pair.toml --early build/lane_pair/3_1_place_global.odb \
      --out build/signoff/ci/lane_pair_early
    step lane_pair_views make --no-print-directory lane_pair-views
    step kimbolton_synth make --no-print-directory kimbolton-synth
    step kimbolton_early judge signoff/kimbolton.toml --early build/kimbolton/1_synth.v \
      --out build/signoff/ci/kimbolton_early
}

# RELEASE
# The checkout is the release. Its RTL, bench, coverage and mutants are
# judged at both levels, and the lock with them.
release() {
    step lane_pair_release judge signoff/lane_pair.toml --only lock,design,bench,coverage,mutants \
      --out build/signoff/ci/lane_pair_release &
    step kimbolton_release judge signoff/kimbolton.toml --only lock,design,bench,coverage,mutants \
      --out build/signoff/ci/kimbolton_release
    wait
}

# GROUPS
# The release runs take longest, so their group starts first.
release &
flow &
model
wait

passed=$(grep -lx passed build/ci/*.status | wc -l)
failed=0
names=()
for status in build/ci/*.status; do
    if ! grep -qx passed "$status"; then
        failed=$((failed + 1))
        names+=("$(basename "$status" .status)")
    fi
done
echo "elapsed $((SECONDS - begin)) s"
if [ $failed -gt 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
