#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and closes with a count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/      /'
    fi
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

# The chip's placement in CI reads the partition's views from its
# placement, so that CI does not route the partition.
export lane_pair_VIEW_STAGE=3_2_place

# MODEL
step model python3 model/test_model.py
step model_bad_input fails_with "AssertionError: tests/cases/model_checks_bad.txt" python3 model/test_model.py tests/cases/model_checks_bad.txt

# FLOW THROUGH GLOBAL PLACEMENT
step lane_pair_place_global make --no-print-directory lane_pair-place_global
step lane_pair_gate gate constraints/lane_pair.sdc
step lane_pair_gate_bad_input fails_with "GATE FAIL: constraint matches nothing" gate tests/cases/gate_lane_pair_bad.sdc
step lane_pair_floorplan make --no-print-directory lane_pair-floorplan_check
step lane_pair_floorplan_bad_input fails_with "floorplan check: lane_pair place: 6 failed" tclsh scripts/floorplan_check.tcl lane_pair tests/cases/floorplan_lane_pair_bad.txt
step kimbolton_synth make --no-print-directory kimbolton-synth

# CHIP PLACEMENT, SCAN AND RESET SIMULATIONS
step kimbolton_place make --no-print-directory kimbolton-place
step kimbolton_floorplan tclsh scripts/floorplan_check.tcl kimbolton build/kimbolton/floorplan_summary_place.txt
step scan_sim make --no-print-directory scan-sim
step scan_sim_bad_input fails_with "SCAN FAIL chain 1" make --no-print-directory scan-sim-bad
step reset_sim make --no-print-directory reset-sim
step reset_sim_bad_input fails_with "RESET FAIL sci_clk" make --no-print-directory reset-sim-bad
step bist_faults make --no-print-directory bist-faults
step bist_faults_bad_input fails_with "BIST FAULTS FAIL" make --no-print-directory bist-faults-bad
step bist_faults_test_mode_bad_input fails_with "u_gain_ram.u_macro.u_guard_check_a test_mode: MEN high in test mode" \
  make --no-print-directory bist-faults-test-mode-bad-men

# SIGN-OFF, EARLY AND FUNCTION
step lane_pair_early signoff run signoff/lane_pair.toml --early build/lane_pair/3_1_place_global.odb
step kimbolton_early signoff run signoff/kimbolton.toml --early build/kimbolton/3_2_place.odb
step lane_pair_function signoff run signoff/lane_pair.toml --only lock,design,bench,coverage,mutants --out build/signoff/lane_pair.function
step kimbolton_function signoff run signoff/kimbolton.toml --only lock,design,bench,coverage,mutants --out build/signoff/kimbolton.function

if [ $failed -gt 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
