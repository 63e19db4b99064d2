#!/usr/bin/env bash
# Builds release 2.0 from this checkout, checks it against the released
# DEF files, makes release 2.1 by its ECO in a patched copy of the checkout,
# and signs off 2.1 there with the sign-off command and the project's own
# checks. Goes on after a failure.
set -u
cd "$(dirname "$0")/.."
# The step logs go beside the copy's sign-off reports, so that the record of
# 2.1 reads both from one folder.
log_dir=build/release_2.1/build/signoff/all
mkdir -p build/signoff $log_dir

source scripts/signoff_steps.sh

version=2.1
threads=$(sed -n 's/^# threads //p' eco/release_$version/base.sha256)
tree=build/release_$version/tree
# Make in the copy reads the ECO's databases under an absolute path, which
# names no flow target there, so that no flow stage of the copy starts.
own_db=$(pwd)/build/release_$version/build

in_tree() {
  (cd $tree && "$@")
}
tree_make() {
  in_tree make --no-print-directory OWN_DB=$own_db THREADS=$threads "$@"
}

# RELEASE 2.0
# Built at the thread count of its released run, since another count can
# move a cell.
step lane_pair_layout make --no-print-directory lane_pair-gds lane_pair-views THREADS=$threads
step kimbolton_layout make --no-print-directory kimbolton-gds THREADS=$threads
# The chip's floorplan and scan targets, on its placed database. The
# script's bad input for the partition's rules runs in CI; the one here
# counts the partition's fill as cells and must fail the chip's content.
step kimbolton_floorplan make --no-print-directory kimbolton-floorplan_check
step kimbolton_floorplan_bad_input fails_with "FAIL content [0-9.]*% outside 45 to 70%" \
  make --no-print-directory kimbolton-floorplan_check-bad
step eco_base_check make --no-print-directory eco-base-check
step eco_base_check_bad_input fails_with "ECO BASE FAIL lane_pair/6_final.def differs" \
  make --no-print-directory eco-base-check-bad

# ECO
step eco_tree make --no-print-directory eco-tree
step eco_synth make --no-print-directory eco-synth THREADS=$threads
step eco_layout make --no-print-directory eco-layout THREADS=$threads
step eco_gds make --no-print-directory eco-gds
step gds_compare make --no-print-directory gds-compare
step gds_compare_bad_input fails_with "GDS COMPARE FAIL.*Activ" make --no-print-directory gds-compare-bad
step eco_paths make --no-print-directory eco-paths

# BENCH CHECKS ON BAD RTL
# They need no layout, so they run one after another beside the sign-off,
# each into a log of its own.
bad_rtl_checks=(bist_faults_bad_input bist_faults_test_mode_men_bad_input
  bist_faults_test_mode_bist_men_bad_input bist_faults_test_mode_port_b_bad_input
  bist_faults_production_bad_input bist_faults_production_dac_bad_input bench_read_window_bad_input)
bad_rtl_run() {
  local name=$1
  shift
  "$@" > "$log_dir/${name}_run.log" 2>&1
  echo $? > "$log_dir/${name}_run.status"
}
(
  bad_rtl_run bist_faults_bad_input fails_with "BIST FAULTS FAIL" tree_make bist-faults-bad
  bad_rtl_run bist_faults_test_mode_men_bad_input \
    fails_with "u_gain_ram.u_macro.u_guard_check_a test_mode: MEN high in test mode" \
    tree_make bist-faults-test-mode-bad-men
  bad_rtl_run bist_faults_test_mode_bist_men_bad_input \
    fails_with "u_code_ram.u_macro.u_guard_check_a test_mode: BIST_MEN high in test mode" \
    tree_make bist-faults-test-mode-bad-bist-men
  bad_rtl_run bist_faults_test_mode_port_b_bad_input \
    fails_with "u_sci_ram.u_macro.u_guard_check_b test_mode: MEN high in test mode" \
    tree_make bist-faults-test-mode-bad-port-b
  bad_rtl_run bist_faults_production_bad_input \
    fails_with "BIST FAULTS FAIL case u_pair0 u_gain_ram A_ADDR.5. stuck-at-0 missed" \
    tree_make bist-faults-production-bad
  bad_rtl_run bist_faults_production_dac_bad_input \
    fails_with "BIST FAULTS FAIL case u_pad_dac_data0 c2p stuck-at-0 missed" \
    tree_make bist-faults-production-dac-bad
  bad_rtl_run bench_read_window_bad_input fails_with "BENCH SIM FAIL runs test=regs_mem" \
    tree_make bench-read-window-mutant
) &
bad_rtl_job=$!

# The stricter antenna reading takes a quarter of an hour at the chip.
tree_make antenna-strict > $log_dir/antenna_strict_run.log 2>&1 &
antenna_job=$!

# SIGN-OFF
# The lock is judged at the checkout's root, since the copy has none beside
# it. In the copy, the partition is signed off again on its unchanged
# databases, because the chip's levels check compares its report with the
# patched RTL.
step lock_lane_pair signoff run signoff/lane_pair.toml --only lock --out build/signoff/lock_lane_pair
step lock_kimbolton signoff run signoff/kimbolton.toml --only lock --out build/signoff/lock_kimbolton
step lane_pair_signoff in_tree signoff run signoff/lane_pair.toml --out build/signoff/lane_pair
step kimbolton_signoff in_tree signoff run eco/release_$version/kimbolton.toml --out build/signoff/kimbolton

# OWN CHECKS ON RELEASE 2.1
step scan_sim tree_make scan-sim SCAN_STAGE=6_final
step reset_sim tree_make reset-sim RESET_STAGE=6_final
step flat_timing tree_make flat-timing
step macro_slack tree_make macro-slack
step read_window tree_make read-window
step targets tree_make targets
step bist_faults tree_make bist-faults BIST_STAGE=6_final
step bist_faults_synth tree_make bist-faults-netlist BIST_STAGE=1_synth
step scan_sim_bad_input fails_with "SCAN FAIL chain 1" tree_make scan-sim-bad SCAN_STAGE=6_final
step reset_sim_bad_input fails_with "RESET FAIL sci_clk" tree_make reset-sim-bad RESET_STAGE=6_final
step flat_timing_bad_input fails_with "FLAT TIMING FAIL black boxes" tree_make flat-timing-bad
step macro_slack_bad_input fails_with "MACRO SLACK FAIL" tree_make macro-slack-bad
step read_window_bad_input fails_with "READ WINDOW FAIL slow: the request can reach" tree_make read-window-bad
step targets_bad_input fails_with "kimbolton:scan_chains" tree_make targets-bad
step targets_workload_bad_input fails_with "lane_pair:workload_power" tree_make targets-workload-bad
wait $bad_rtl_job
for name in "${bad_rtl_checks[@]}"; do
  step $name saved_result $name
done

step antenna_strict wait_for $antenna_job $log_dir/antenna_strict_run.log
step antenna_strict_bad_input fails_with "1 gates over 220, 0 unread items, worst 1000.6" tree_make antenna-strict-bad

# HAND-OFF VIEWS
step handoff tree_make handoff
step handoff_bad_input fails_with "HANDOFF FAIL" tree_make handoff-bad

if [ $failed -gt 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
