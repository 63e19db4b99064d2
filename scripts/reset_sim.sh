#!/usr/bin/env bash
set -euo pipefail
[ $# -ge 3 ] || { echo "usage: $0 kimbolton_1_synth.v lane_pair_1_synth.v work_dir [edit.sed]" >&2; exit 2; }
chip=$1
partition=$2
work=$3
edit=${4:-}
here=$(dirname "$0")

for file in "$chip" "$partition" "$here/reset_tb.sv" ${edit:+"$edit"}; do
  [ -s "$file" ] || { echo "RESET SIM FAIL missing $file"; exit 1; }
done
for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "RESET SIM FAIL no $tool"; exit 1; }
done
mkdir -p "$work"

# NETLIST
if [ -n "$edit" ]; then
  sed -f "$edit" "$chip" > "$work/chip_edited.v"
  if cmp -s "$chip" "$work/chip_edited.v"; then
    echo "RESET SIM FAIL $edit changed nothing"
    exit 1
  fi
  chip=$work/chip_edited.v
fi

# COMPILE AND RUN
"$here/kit_models.sh" "$work/models"
iverilog -g2012 -DFUNCTIONAL -o "$work/reset_sim.vvp" -s reset_tb \
  "$here/reset_tb.sv" $(cat "$work/models/files.txt") "$partition" "$chip" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "RESET SIM FAIL compile"; exit 1; }
timeout 3600 vvp -n "$work/reset_sim.vvp" > "$work/reset_sim.log" 2>&1 || true
grep '^RESET ' "$work/reset_sim.log" || true

# 20 outputs, the DAC words and the SPI read
passed=$(grep -c '^RESET PASS' "$work/reset_sim.log" || true)
if [ "$passed" -eq 22 ] && grep -q '^RESET SIM PASS' "$work/reset_sim.log" && ! grep -q 'RESET FAIL' "$work/reset_sim.log"; then
  exit 0
fi
echo "RESET SIM FAIL $passed of 22 checks passed, log $work/reset_sim.log"
exit 1
