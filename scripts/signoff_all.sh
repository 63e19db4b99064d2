#!/usr/bin/env bash
# Builds every level to GDS, runs the sign-off command at each level and then
# the project's own checks on the final databases. Goes on after a failure.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
log_dir=build/signoff/all
mkdir -p $log_dir

source scripts/signoff_steps.sh

# RELEASES
# Release 2.5, the default, is this checkout. An earlier release is built and
# signed off from its own commit.
release=${RELEASE:-2.5}
case $release in
  2.5) ;;
  2.4|2.3|2.2|2.1|2.0|1.3) exec scripts/release_tree.sh build $release ;;
  *) echo "unknown release $release"; exit 2 ;;
esac

# BENCH CHECKS ON BAD RTL
# They need no layout, so they run one after another beside it, each into a
# log of its own, and their steps are shown with the other checks.
bad_rtl_checks=(bist_faults_bad_input bist_faults_test_mode_men_bad_input
  bist_faults_test_mode_bist_men_bad_input bist_faults_test_mode_port_b_bad_input
  bist_faults_production_bad_input bist_faults_production_dac_bad_input bench_read_window_bad_input
  bench_rx_reset_bad_input)
bad_rtl_run() {
  local name=$1
  shift
  "$@" > "$log_dir/${name}_run.log" 2>&1
  echo $? > "$log_dir/${name}_run.status"
}
(
  bad_rtl_run bist_faults_bad_input fails_with "BIST FAULTS FAIL" make --no-print-directory bist-faults-bad
  bad_rtl_run bist_faults_test_mode_men_bad_input \
    fails_with "u_gain_ram.u_macro.u_guard_check_a test_mode: MEN high in test mode" \
    make --no-print-directory bist-faults-test-mode-bad-men
  bad_rtl_run bist_faults_test_mode_bist_men_bad_input \
    fails_with "u_code_ram.u_macro.u_guard_check_a test_mode: BIST_MEN high in test mode" \
    make --no-print-directory bist-faults-test-mode-bad-bist-men
  bad_rtl_run bist_faults_test_mode_port_b_bad_input \
    fails_with "u_sci_ram.u_macro.u_guard_check_b test_mode: MEN high in test mode" \
    make --no-print-directory bist-faults-test-mode-bad-port-b
  bad_rtl_run bist_faults_production_bad_input \
    fails_with "BIST FAULTS FAIL case u_pair0 u_gain_ram A_ADDR.5. stuck-at-0 missed" \
    make --no-print-directory bist-faults-production-bad
  bad_rtl_run bist_faults_production_dac_bad_input \
    fails_with "BIST FAULTS FAIL case u_pad_dac_data0 c2p stuck-at-0 missed" \
    make --no-print-directory bist-faults-production-dac-bad
  bad_rtl_run bench_read_window_bad_input fails_with "BENCH SIM FAIL runs test=regs_mem" \
    make --no-print-directory bench-read-window-mutant
  bad_rtl_run bench_rx_reset_bad_input fails_with "BENCH SIM FAIL runs test=resets,sweep" \
    make --no-print-directory bench-rx-reset-framing-mutant
) &
bad_rtl_job=$!

# LAYOUT
# The partition is signed off beside the chip's layout, which only reads its
# views, and its step is shown once the chip's sign-off needs its verdict.
step lane_pair_layout make --no-print-directory lane_pair-gds lane_pair-views
signoff run signoff/lane_pair.toml > $log_dir/lane_pair_signoff_run.log 2>&1 &
lane_pair_signoff_job=$!
step kimbolton_layout make --no-print-directory kimbolton-gds

# The BIST fault benches read only the chip's netlists and take half an
# hour, so they run beside the sign-off steps.
(
  make --no-print-directory bist-faults BIST_STAGE=6_final
  status=$?
  make --no-print-directory bist-faults-netlist BIST_STAGE=1_synth > $log_dir/bist_faults_synth_run.log 2>&1
  echo $? > $log_dir/bist_faults_synth_run.status
  exit $status
) > $log_dir/bist_faults_run.log 2>&1 &
bist_faults_job=$!

# The chip's floorplan and scan targets, on its placed database. The
# script's bad input for the partition's rules runs in CI; the one here
# counts the partition's fill as cells and must fail the chip's content.
step kimbolton_floorplan make --no-print-directory kimbolton-floorplan_check
step kimbolton_floorplan_bad_input fails_with "FAIL content [0-9.]*% outside 45 to 70%" \
  make --no-print-directory kimbolton-floorplan_check-bad
# The stricter antenna reading takes a quarter of an hour at the chip, so it
# runs beside the sign-off steps, into a log of its own that the step then
# shows.
make --no-print-directory antenna-strict > $log_dir/antenna_strict_run.log 2>&1 &
antenna_job=$!

# SIGN-OFF
# The partition's verdict comes first, because the chip's levels check
# reads it.
step lane_pair_signoff wait_for $lane_pair_signoff_job $log_dir/lane_pair_signoff_run.log
step kimbolton_signoff signoff run signoff/kimbolton.toml

# OWN CHECKS
step scan_sim make --no-print-directory scan-sim SCAN_STAGE=6_final
step reset_sim make --no-print-directory reset-sim RESET_STAGE=6_final
step flat_timing make --no-print-directory flat-timing
step macro_slack make --no-print-directory macro-slack
step read_window make --no-print-directory read-window
step targets make --no-print-directory targets
step bist_faults wait_for $bist_faults_job $log_dir/bist_faults_run.log
step bist_faults_synth saved_result bist_faults_synth
step scan_sim_bad_input fails_with "SCAN FAIL chain 1" make --no-print-directory scan-sim-bad SCAN_STAGE=6_final
step reset_sim_bad_input fails_with "RESET FAIL sci_clk" make --no-print-directory reset-sim-bad RESET_STAGE=6_final
step flat_timing_bad_input fails_with "FLAT TIMING FAIL black boxes" make --no-print-directory flat-timing-bad
step macro_slack_bad_input fails_with "MACRO SLACK FAIL" make --no-print-directory macro-slack-bad
step read_window_bad_input fails_with "READ WINDOW FAIL slow: the request can reach" make --no-print-directory read-window-bad
step targets_bad_input fails_with "kimbolton:scan_chains" make --no-print-directory targets-bad
step targets_workload_bad_input fails_with "lane_pair:workload_power" make --no-print-directory targets-workload-bad
wait $bad_rtl_job
for name in "${bad_rtl_checks[@]}"; do
  step $name saved_result $name
done

step antenna_strict wait_for $antenna_job $log_dir/antenna_strict_run.log
step antenna_strict_bad_input fails_with "1 gates over 220, 0 unread items, worst 1000.6" make --no-print-directory antenna-strict-bad
step tm2_wide_space_bad_input fails_with "TM2.bR: 2 markers (50.00, 9.00) (50.00, 9.00)" make --no-print-directory own-deck-bad
step abstract_antenna make --no-print-directory abstract-antenna
step abstract_antenna_bad_input passes_with "ABSTRACT ANTENNA PASS bad input: diode added on net" \
  make --no-print-directory abstract-antenna-bad
step abstract_antenna_plain_bad_input fails_with "ABSTRACT ANTENNA FAIL no antenna figures" \
  make --no-print-directory abstract-antenna-plain-bad

# HAND-OFF VIEWS
step handoff make --no-print-directory handoff
step handoff_bad_input fails_with "HANDOFF FAIL" make --no-print-directory handoff-bad

if [ $failed -gt 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
