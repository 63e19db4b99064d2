#!/usr/bin/env bash
# Builds every level to GDS, runs the sign-off command at each level and then
# the project's own checks on the final databases. Goes on after a failure.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
log_dir=build/signoff/all
mkdir -p $log_dir

passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    local log=$log_dir/$name.log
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
    grep -h '^SIGNOFF ' "$log" | tail -1 | sed 's/^/      /'
}

# For a check run on a bad input: the step passes only if the command fails
# with the check's own failure line.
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

# A check started in the background earlier: its exit status and log.
wait_for() {
  local status=0
  wait "$1" || status=$?
  cat "$2"
  return $status
}

# LAYOUT
# Release 1.3 builds release 1.2 in build/base first, to the routed
# databases that its ECO starts from.
release=${RELEASE:-1.3}
step lane_pair_layout make --no-print-directory lane_pair-gds lane_pair-views
step kimbolton_layout make --no-print-directory kimbolton-gds
if [ "$release" = 1.3 ]; then
  step base_check scripts/base_check.sh check build/base 5_2_eco
  step base_check_bad_input fails_with "BASE CHECK FAIL" scripts/base_check.sh check build 5_3_patch
fi

# The stricter antenna reading takes a quarter of an hour at the chip, so it
# runs beside the sign-off steps, into a log of its own that the step then
# shows.
make --no-print-directory antenna-strict > $log_dir/antenna_strict_run.log 2>&1 &
antenna_job=$!

# SIGN-OFF
# The partition runs first, because the chip's levels check reads its
# verdict. Release 1.2 is held to its own routed databases.
frozen=()
if [ "$release" = 1.2 ]; then
  frozen=(-D base=build/lane_pair/5_2_eco.odb)
fi
step lane_pair_signoff signoff run signoff/lane_pair.toml "${frozen[@]}"
if [ "$release" = 1.2 ]; then
  frozen=(-D base=build/kimbolton/5_2_eco.odb)
fi
step kimbolton_signoff signoff run signoff/kimbolton.toml "${frozen[@]}"

# OWN CHECKS
step scan_sim make --no-print-directory scan-sim SCAN_STAGE=6_final
step reset_sim make --no-print-directory reset-sim RESET_STAGE=6_final
step flat_timing make --no-print-directory flat-timing
step macro_slack make --no-print-directory macro-slack
step targets make --no-print-directory targets
step bist_faults make --no-print-directory bist-faults BIST_STAGE=6_final
step bist_faults_synth make --no-print-directory bist-faults-netlist BIST_STAGE=1_synth
step scan_sim_bad_input fails_with "SCAN FAIL chain 1" make --no-print-directory scan-sim-bad SCAN_STAGE=6_final
step reset_sim_bad_input fails_with "RESET FAIL sci_clk" make --no-print-directory reset-sim-bad RESET_STAGE=6_final
step flat_timing_bad_input fails_with "FLAT TIMING FAIL black boxes" make --no-print-directory flat-timing-bad
step macro_slack_bad_input fails_with "MACRO SLACK FAIL" make --no-print-directory macro-slack-bad
step targets_bad_input fails_with "kimbolton:scan_chains" make --no-print-directory targets-bad
step targets_workload_bad_input fails_with "lane_pair:workload_power" make --no-print-directory targets-workload-bad
step bist_faults_bad_input fails_with "BIST FAULTS FAIL" make --no-print-directory bist-faults-bad
step bist_faults_shift_bad_input fails_with "macro accesses in scan shift" make --no-print-directory bist-faults-shift-bad

step antenna_strict wait_for $antenna_job $log_dir/antenna_strict_run.log
if [ "$release" = 1.3 ]; then
  step antenna_strict_bad_input fails_with "ANTENNA STRICT FAIL" make --no-print-directory antenna-strict-bad
fi

# HAND-OFF VIEWS
step handoff make --no-print-directory handoff
step handoff_bad_input fails_with "HANDOFF FAIL" make --no-print-directory handoff-bad

if [ $failed -gt 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
