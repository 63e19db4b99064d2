#!/usr/bin/env bash
set -euo pipefail
[ $# -eq 2 ] || { echo "usage: $0 work_dir rtl_edit.sed" >&2; exit 2; }
work=$1
edit=$2
here=$(dirname "$0")
timeout_s=${BENCH_RUN_TIMEOUT:-600}

fail() {
  echo "BENCH SIM FAIL $*"
  exit 1
}

for file in design.json tb/kimbolton_tb.sv "$edit"; do
  [ -s "$file" ] || fail "missing $file"
done
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
rm -rf "$work"
mkdir -p "$work/rtl"

# EDITED RTL
# The bench is only run here on a changed copy of the RTL; the design itself
# is judged by the sign-off command.
mapfile -t design < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
changed=0
for index in "${!design[@]}"; do
  copy=$work/rtl/$(basename "${design[$index]}")
  sed -f "$edit" "${design[$index]}" > "$copy" || fail "cannot apply $edit"
  cmp -s "${design[$index]}" "$copy" || changed=$((changed + 1))
  design[$index]=$copy
done
[ $changed -gt 0 ] || fail "$edit changed nothing"
echo "$edit changed $changed RTL files"

# BUILD
"$here/kit_models_verilator.sh" "$work/models" || fail "kit models"
mapfile -t models < "$work/models/files.txt"
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
verilator --binary --timing -Wno-fatal --top-module "$top" -Itb -DFUNCTIONAL --Mdir "$work/obj" -j 2 \
  "${models[@]}" "${design[@]}" tb/kimbolton_tb.sv > "$work/build.log" 2>&1 \
  || { grep -A4 '%Error' "$work/build.log" | head -30 || true; fail "build, log $work/build.log"; }

# RUNS
# Every run of the bench, two at a time, as the sign-off command gives them.
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
names=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/+//g' -e 's/ /,/g')
  names+=("$name")
  # shellcheck disable=SC2086
  timeout "$timeout_s" "$work/obj/V$top" $run "+period_ns=$period" > "$work/$name.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n || true
  done
done
wait || true

# RESULTS
failed=()
for name in "${names[@]}"; do
  log=$work/$name.log
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "run $name: pass"
  else
    echo "run $name: fail, $(grep -m1 '^ERROR' "$log" || echo 'no BENCH PASS')"
    failed+=("$name")
  fi
done
[ ${#failed[@]} -eq 0 ] || fail "runs ${failed[*]} on the RTL changed by $edit, logs in $work"
echo "BENCH SIM PASS ${#names[@]} runs on the RTL changed by $edit"
