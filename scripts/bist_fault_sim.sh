#!/usr/bin/env bash
set -euo pipefail
usage="usage: $0 work_dir rtl [rtl_edit.sed] | $0 work_dir chip.v lane_pair.v"
[ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
work=$1
here=$(dirname "$0")
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
timeout_s=${BIST_RUN_TIMEOUT:-7200}
misses=${BIST_FAULT_MISSES:-tb/bist_fault_misses.txt}

fail() {
  echo "BIST FAULTS FAIL $*"
  exit 1
}

if [ "$2" = rtl ]; then
  mode=rtl
  edit=${3:-}
  [ $# -le 3 ] || { echo "$usage" >&2; exit 2; }
else
  [ $# -eq 3 ] || { echo "$usage" >&2; exit 2; }
  mode=netlist
  chip=$2
  partition=$3
  edit=
fi
for file in design.json tb/kimbolton_fault_tb.sv tb/sram_guard_check.sv tb/sram_port_check.sv "$misses" \
    "$here/kit_state_cells.v" ${edit:+"$edit"} ${chip:+"$chip"} ${partition:+"$partition"}; do
  [ -s "$file" ] || fail "missing $file"
done
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
mkdir -p "$work"
rm -rf "$work/obj" "$work/models" "$work/rtl"
rm -f "$work"/*.log "$work/summary.txt" "$work/kimbolton_fault_sites.svh"
mkdir -p "$work/models"

# KIT MODELS
# Verilator cannot run the timing checks' delayed pins, so the cells read
# their pins directly, and the primitives become the modules of
# kit_state_cells.v, each instance named after its output. The pad models declare
# every pad pin inout, which Verilator refuses on a pad that only drives or
# only receives.
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
sed -e '/^\s*wire delayed_[^;]*;\s*$/d' -e 's/delayed_//g' \
  -e 's/^\(\s*\)\(ihp_[a-z0-9_]*\) *( *\([A-Za-z0-9_]*\)/\1\2 i_\3 (\3/' \
  "$cells" > "$work/models/sg13g2_stdcell.v"
for primitive in $(grep -o '^\s*ihp_[a-z0-9_]* i_' "$work/models/sg13g2_stdcell.v" | awk '{print $1}' | sort -u); do
  grep -q "^module $primitive " "$here/kit_state_cells.v" || fail "no stand-in for kit primitive $primitive"
done
sed -e '/^module sg13g2_IOPadIn /,/^endmodule/s/^\tinout pad;/\tinput pad;/' \
  -e '/^module sg13g2_IOPad\(Tri\)\?Out[0-9]*mA /,/^endmodule/s/^\tinout pad;/\toutput pad;/' \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$work/models/sg13g2_io.v"
grep -q 'input pad;' "$work/models/sg13g2_io.v" || fail "pad model not changed"
models=("$here/kit_state_cells.v" "$work/models/sg13g2_stdcell.v" "$work/models/sg13g2_io.v")
for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
    RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  [ -f "$kit/sg13g2_sram/verilog/$model.v" ] || fail "missing kit model $model"
  models+=("$kit/sg13g2_sram/verilog/$model.v")
done

# DESIGN
defines=()
if [ $mode = rtl ]; then
  design=()
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    design+=("$file")
  done
  if [ -n "$edit" ]; then
    mkdir -p "$work/rtl"
    changed=0
    for index in "${!design[@]}"; do
      copy=$work/rtl/$(basename "${design[$index]}")
      sed -f "$edit" "${design[$index]}" > "$copy" || fail "cannot apply $edit"
      cmp -s "${design[$index]}" "$copy" || changed=$((changed + 1))
      design[$index]=$copy
    done
    [ $changed -gt 0 ] || fail "$edit changed nothing"
    echo "$edit changed $changed RTL files"
  fi
else
  design=("$partition" "$chip")
  defines=(-DNETLIST_SITES "-I$work")

  # FAULT SITES
  # Each macro is found by its model and by the RTL instance name that the
  # netlist name contains. An escaped name ends at a space.
  instance() {
    local found
    found=$(grep -E "^\s*$1\s" "$2" | awk '{print $2}' | grep -F -- "$3" || true)
    [ "$(printf '%s\n' "$found" | grep -c .)" -eq 1 ] || fail "$2 has no single $1 instance named like $3"
    case $found in
      \\*) printf '%s ' "$found" ;;
      *) printf '%s' "$found" ;;
    esac
  }
  code=$(instance RM_IHPSG13_1P_64x64_c2_bm_bist "$chip" u_code_ram)
  science=$(instance RM_IHPSG13_2P_256x32_c2_bm_bist "$chip" u_sci_ram)
  pair0=$(instance lane_pair "$chip" u_pair0)
  pair1=$(instance lane_pair "$chip" u_pair1)
  gain=$(instance RM_IHPSG13_1P_64x64_c2_bm_bist "$partition" u_gain_ram)
  bank0=$(instance RM_IHPSG13_1P_64x64_c2_bm_bist "$partition" u_int0_ram)
  bank1=$(instance RM_IHPSG13_1P_64x64_c2_bm_bist "$partition" u_int1_ram)
  [ "$(grep -cE '^\s*RM_IHPSG13_' "$chip")" -eq 2 ] || fail "$chip does not hold exactly two macros"
  [ "$(grep -cE '^\s*RM_IHPSG13_' "$partition")" -eq 3 ] || fail "$partition does not hold exactly three macros"
  {
    for pin in DOUT ADDR DIN BIST_ADDR BIST_DIN BIST_EN; do
      echo "\`define CODE_$pin dut.$code.A_$pin"
    done
    for pair in 0 1; do
      pair_name=pair$pair
      for pin in DOUT ADDR DIN BIST_ADDR BIST_DIN BIST_EN; do
        echo "\`define GAIN${pair}_$pin dut.${!pair_name}.$gain.A_$pin"
        echo "\`define BANK${pair}0_$pin dut.${!pair_name}.$bank0.A_$pin"
        echo "\`define BANK${pair}1_$pin dut.${!pair_name}.$bank1.A_$pin"
      done
    done
    for pin in DOUT ADDR DIN BIST_ADDR BIST_DIN BIST_EN; do
      echo "\`define SCI_A_$pin dut.$science.A_$pin"
    done
    for pin in DOUT ADDR BIST_ADDR BIST_DIN BIST_EN; do
      echo "\`define SCI_B_$pin dut.$science.B_$pin"
    done
  } > "$work/kimbolton_fault_sites.svh"
fi

# BUILD
verilator --binary --timing -Wno-fatal --top-module kimbolton_fault_tb -Itb -DFUNCTIONAL "${defines[@]}" \
  --Mdir "$work/obj" -j 2 "${models[@]}" "${design[@]}" \
  tb/sram_guard_check.sv tb/sram_port_check.sv tb/kimbolton_fault_tb.sv > "$work/build.log" 2>&1 \
  || { grep -A4 '%Error' "$work/build.log" | head -30 || true; fail "build, log $work/build.log"; }

# RUNS
# The two fault runs first, side by side, then the scan bursts and every run
# of the main bench, two at a time.
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
runs=("+test=faults" "+test=faults_functional" "+test=scan_bursts" "${runs[@]}")
names=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/+//g' -e 's/test=//' -e 's/ /,/g')
  names+=("$name")
  # shellcheck disable=SC2086
  timeout "$timeout_s" "$work/obj/Vkimbolton_fault_tb" $run "+period_ns=$period" > "$work/$name.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n || true
  done
done
wait || true

# RESULTS
summary=$work/summary.txt
failures=0
{
  echo "BIST fault simulation on $mode ${chip:-} ${partition:-} ${edit:+with $edit}"
  echo
  printf '%-18s %-6s %-12s %-11s %-16s %-14s %-12s %s\n' run bench "guard fails" "port fails" "BIST_EN changes" \
    "both ports on" "shift edges" "shift access"
} > "$summary"
for name in "${names[@]}"; do
  log=$work/$name.log
  if [ ! -s "$log" ]; then
    echo "BIST FAULTS FAIL run $name: no log $log"
    failures=$((failures + 1))
    continue
  fi
  bench=FAIL
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    bench=PASS
  fi
  guard_lines=$(grep -c '^MACRO PIN CHECKED .* guard: ' "$log" || true)
  port_lines=$(grep -c '^MACRO PIN CHECKED .* ports: ' "$log" || true)
  guard_fails=$(grep '^MACRO PIN CHECKED .* guard: ' "$log" | awk '{s += $(NF-1)} END {print s + 0}')
  port_fails=$(grep '^MACRO PIN CHECKED .* ports: ' "$log" | awk '{s += $(NF-1)} END {print s + 0}')
  changes_min=$(grep '^MACRO PIN CHECKED .* guard: ' "$log" | sed 's/.* \([0-9]*\) BIST_EN changes.*/\1/' | sort -n | head -1)
  both=$(grep '^MACRO PIN CHECKED .* ports: ' "$log" | sed 's/.* \([0-9]*\) with both ports enabled.*/\1/')
  shift_lines=$(grep -c '^MACRO PIN SHIFTED ' "$log" || true)
  shift_accesses=$(grep '^MACRO PIN SHIFTED ' "$log" | awk '{s += $(NF-1)} END {print s + 0}')
  shift_min=$(grep '^MACRO PIN SHIFTED ' "$log" | sed 's/.* \([0-9]*\) edges in scan shift.*/\1/' | sort -n | head -1)
  printf '%-18s %-6s %-12s %-11s %-16s %-14s %-12s %s\n' "$name" "$bench" "$guard_fails" "$port_fails" \
    "${changes_min:--}" "${both:--}" "${shift_min:--}" "$shift_accesses" >> "$summary"
  grep -h '^MACRO PIN FAIL .* guard: ' "$log" | head -3 || true
  grep -h '^MACRO PIN FAIL .* ports: ' "$log" | head -3 || true
  grep -h '^MACRO PIN FAIL .* shift: ' "$log" | head -3 || true
  problem=
  [ $bench = PASS ] || problem="bench did not pass"
  [ "$guard_lines" -eq 9 ] && [ "$port_lines" -eq 1 ] || problem="$problem, $guard_lines guard and $port_lines port checkers reported, not 9 and 1"
  [ "$guard_fails" -eq 0 ] || problem="$problem, $guard_fails guard failures"
  [ "$port_fails" -eq 0 ] || problem="$problem, $port_fails port failures"
  [ "$shift_lines" -eq 9 ] || problem="$problem, $shift_lines checkers reported scan shift, not 9"
  [ "$shift_accesses" -eq 0 ] || problem="$problem, $shift_accesses macro accesses in scan shift"
  if [ "$name" = test_mode ] || [ "$name" = scan_bursts ]; then
    [ "${shift_min:-0}" -gt 0 ] || problem="$problem, a macro saw no scan shift"
  fi
  if [ "$name" = faults ] || [ "$name" = faults_functional ] || [ "$name" = bist ]; then
    [ "${changes_min:-0}" -gt 0 ] || problem="$problem, a macro saw no BIST_EN change"
  fi
  if [ -n "$problem" ]; then
    echo "BIST FAULTS FAIL run $name: ${problem#, }, log $log"
    failures=$((failures + 1))
  fi
done

# FAULT CASES
# One case with no fault. On each of the nine ports a read-data bit stuck at
# 0 and at 1, a BIST address bit stuck at 0 and a BIST write-data bit stuck
# at 1, all of which must be caught. On the functional pins an address bit
# stuck at 0 on every port and a write-data bit stuck at 1 on the eight that
# write in function, which must match the list of misses.
cases=54
declare -A outcome
declare -A listed
declare -A source
order=()
for name in faults faults_functional; do
  [ -s "$work/$name.log" ] || continue
  grep -h 'planted [0-9]* times' "$work/$name.log" || true
  while IFS= read -r line; do
    if [[ $line =~ ^FAULT\ (PASS|MISS)\ (.+):\ BIST_RESULT\ 0x[0-9a-f]+,\ expected\ 0x[0-9a-f]+$ ]]; then
      case_name=${BASH_REMATCH[2]}
      if [ -n "${outcome[$case_name]:-}" ]; then
        echo "BIST FAULTS FAIL case $case_name reported more than once"
        failures=$((failures + 1))
      else
        order+=("$case_name")
      fi
      outcome[$case_name]=${BASH_REMATCH[1]}
      source[$case_name]=$work/$name.log
    else
      echo "BIST FAULTS FAIL unparsed line in $work/$name.log: $line"
      failures=$((failures + 1))
    fi
  done < <(grep -h '^FAULT' "$work/$name.log" || true)
done

while IFS= read -r entry; do
  case $entry in
    '' | '#'*) continue ;;
  esac
  if [ -n "${listed[$entry]:-}" ]; then
    echo "BIST FAULTS FAIL $misses lists $entry twice"
    failures=$((failures + 1))
  elif [ -z "${outcome[$entry]:-}" ]; then
    echo "BIST FAULTS FAIL $misses lists $entry, which no fault run reported"
    failures=$((failures + 1))
  fi
  listed[$entry]=1
done < "$misses"

caught=0
missed=0
{
  echo
  printf '%-6s %-7s %s\n' result listed case
} >> "$summary"
for case_name in "${order[@]}"; do
  result=${outcome[$case_name]}
  if [ -n "${listed[$case_name]:-}" ]; then
    printf '%-6s %-7s %s\n' "$result" yes "$case_name" >> "$summary"
    if [ "$result" = MISS ]; then
      missed=$((missed + 1))
    else
      echo "BIST FAULTS FAIL listed case $case_name was caught, $misses must be updated"
      failures=$((failures + 1))
    fi
  else
    printf '%-6s %-7s %s\n' "$result" no "$case_name" >> "$summary"
    if [ "$result" != PASS ]; then
      echo "BIST FAULTS FAIL case $case_name missed, log ${source[$case_name]}"
      failures=$((failures + 1))
    elif [ "$case_name" != none ]; then
      caught=$((caught + 1))
    fi
  fi
done
if [ ${#order[@]} -ne $cases ]; then
  echo "BIST FAULTS FAIL ${#order[@]} fault cases reported, not $cases"
  failures=$((failures + 1))
fi
[ "${outcome[none]:-}" = PASS ] || { echo "BIST FAULTS FAIL the case without a fault did not pass"; failures=$((failures + 1)); }

cat "$summary"
[ $failures -eq 0 ] || fail "$failures problems on $mode, $caught faults caught, $missed listed misses, summary $summary"
echo "BIST FAULTS PASS $mode: $caught faults caught, $missed listed misses (functional address and data pins)," \
  "fault-free case clean, ${#names[@]} runs, no macro pin failure, no macro access in scan shift"
