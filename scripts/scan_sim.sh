#!/usr/bin/env bash
set -euo pipefail
[ $# -ge 4 ] || { echo "usage: $0 chip.v lane_pair.v floorplan_summary_place.txt work_dir [edit.sed]" >&2; exit 2; }
chip=$1
partition=$2
summary=$3
work=$4
edit=${5:-}
here=$(dirname "$0")

for file in "$chip" "$partition" "$summary" "$here/scan_shift_tb.sv" ${edit:+"$edit"}; do
  [ -s "$file" ] || { echo "SCAN SIM FAIL missing $file"; exit 1; }
done
for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "SCAN SIM FAIL no $tool"; exit 1; }
done
mkdir -p "$work"

# CHAIN LENGTHS
lengths=()
while read -r key index count; do
  [ "$key" = scan_chain ] && lengths[$index]=$count
done < "$summary"
if [ ${#lengths[@]} -ne 4 ]; then
  echo "SCAN SIM FAIL $summary gives ${#lengths[@]} chain lengths, not 4"
  exit 1
fi
plusargs=()
for k in 0 1 2 3; do
  [[ ${lengths[$k]:-} =~ ^[0-9]+$ ]] || { echo "SCAN SIM FAIL no length for chain $k in $summary"; exit 1; }
  plusargs+=("+chain$k=${lengths[$k]}")
done

# NETLIST
if [ -n "$edit" ]; then
  sed -f "$edit" "$chip" > "$work/chip_edited.v"
  if cmp -s "$chip" "$work/chip_edited.v"; then
    echo "SCAN SIM FAIL $edit changed nothing"
    exit 1
  fi
  chip=$work/chip_edited.v
fi

# COMPILE AND RUN
"$here/kit_models.sh" "$work/models"
iverilog -g2012 -DFUNCTIONAL -o "$work/scan_sim.vvp" -s scan_shift_tb \
  "$here/scan_shift_tb.sv" $(cat "$work/models/files.txt") "$partition" "$chip" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "SCAN SIM FAIL compile"; exit 1; }
timeout 1200 vvp -n "$work/scan_sim.vvp" "${plusargs[@]}" > "$work/scan_sim.log" 2>&1 || true
grep '^SCAN ' "$work/scan_sim.log" || true

passed=$(grep -c '^SCAN PASS chain' "$work/scan_sim.log" || true)
if [ "$passed" -eq 4 ] && grep -q '^SCAN SIM PASS' "$work/scan_sim.log" && ! grep -q 'SCAN FAIL' "$work/scan_sim.log"; then
  exit 0
fi
echo "SCAN SIM FAIL $passed of 4 chains passed, log $work/scan_sim.log"
exit 1
