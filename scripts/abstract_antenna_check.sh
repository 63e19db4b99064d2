#!/usr/bin/env bash
set -uo pipefail
[ $# -eq 3 ] || [ $# -eq 4 ] || { echo "usage: $0 work_dir chip_5_1_grt.odb lane_pair.lef [case.sed]" >&2; exit 2; }
work=$1
chip=$2
abstract=$3
case_file=${4:-}
session_limit=${SESSION_LIMIT:-600}

fail() {
  echo "ABSTRACT ANTENNA FAIL $*"
  exit 1
}

for name in PLATFORM_DIR SRAM_DIR MACROS BLOCKS; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
command -v openroad > /dev/null || fail "no openroad"
[ -s "$chip" ] || fail "missing $chip"
[ -s "$abstract" ] || fail "missing $abstract"
[ -z "$case_file" ] || [ -s "$case_file" ] || fail "missing $case_file"
rm -rf "$work"
mkdir -p "$work/lane_pair" "$work/kimbolton"
work=$(cd "$work" && pwd)

# ABSTRACT
# setup.tcl finds a block's LEF beside the level's build folder, so the copy
# under test goes to lane_pair/ in the work folder.
if [ -n "$case_file" ]; then
  sed -f "$case_file" "$abstract" > "$work/lane_pair/lane_pair.lef" || fail "sed $case_file"
else
  cp "$abstract" "$work/lane_pair/lane_pair.lef"
fi

# PIN FIGURES
pin_figures() {
  awk '
    $1 == "PIN" && NF == 2 { pin = $2; direction = "-"; gate = 0; diffusion = 0 }
    pin != "" && $1 == "DIRECTION" { direction = $2 }
    pin != "" && $1 == "ANTENNAGATEAREA" { gate += $2 }
    pin != "" && $1 == "ANTENNADIFFAREA" { diffusion += $2 }
    pin != "" && $1 == "END" && $2 == pin { printf "%s %s %s %s\n", pin, direction, gate, diffusion; pin = "" }
  ' "$1"
}
pin_figures "$work/lane_pair/lane_pair.lef" > "$work/figures.txt"
[ -s "$work/figures.txt" ] || fail "no pin in $work/lane_pair/lane_pair.lef"
grep -q '^ *ANTENNAGATEAREA ' "$work/lane_pair/lane_pair.lef" \
  || fail "no antenna figures in $work/lane_pair/lane_pair.lef"
expect_pins=
if [ -n "$case_file" ]; then
  expect_pins=$(pin_figures "$abstract" | diff - "$work/figures.txt" | awk '$1 == ">" { print $2 }' | xargs)
  [ -n "$expect_pins" ] || fail "$case_file changes no pin's figures"
  echo "pins changed by $case_file: $expect_pins"
fi

# SESSIONS
run_session() {
  local stage=$1
  local start=$SECONDS
  LEVEL=kimbolton BUILD_DIR="$work/kimbolton" THREADS=${THREADS:-3} WORK_DIR="$work" STAGE=$stage \
    INPUT="$chip" EXPECT_PINS="$expect_pins" \
    timeout "$session_limit" openroad -threads "${THREADS:-3}" -no_splash -exit scripts/abstract_antenna_check.tcl \
    > "$work/$stage.log" 2>&1
  local status=$?
  echo "session $stage: $((SECONDS - start)) s, log $work/$stage.log"
  [ $status -ne 124 ] || fail "session $stage ran past $session_limit s"
  return $status
}

run_session def || { tail -5 "$work/def.log"; fail "session def stopped"; }
[ -s "$work/kimbolton.def" ] || fail "no $work/kimbolton.def"

run_session repair
status=$?
[ ! -s "$work/report.txt" ] || cat "$work/report.txt"
grep -E '^(abstract antenna:|  diodes on )' "$work/repair.log"
verdicts=$(grep '^ABSTRACT ANTENNA \(PASS\|FAIL\)' "$work/repair.log")
if [ -z "$verdicts" ]; then
  tail -5 "$work/repair.log"
  fail "session repair stopped without a verdict"
fi
echo "$verdicts"
if [ $status -ne 0 ] || grep -q '^ABSTRACT ANTENNA FAIL' <<< "$verdicts"; then
  exit 1
fi
