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
if [ $mode = rtl ]; then
  command -v yosys > /dev/null || fail "no yosys"
fi
mkdir -p "$work"
rm -rf "$work/obj" "$work/models" "$work/rtl"
rm -f "$work"/*.log "$work/summary.txt" "$work/kimbolton_fault_sites.svh" "$work/kimbolton_flop_state.svh" "$work/flops.json"
mkdir -p "$work/models"

# KIT MODELS
"$here/kit_models_verilator.sh" "$work/models" || fail "kit models"
mapfile -t models < "$work/models/files.txt"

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
  defines=(-DNETLIST_SITES)

  # FAULT SITES
  # Each macro and each DAC data pad is found by its model and by the RTL
  # instance name that the netlist name contains. An escaped name ends at a
  # space.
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
  dac_pads=()
  for bit in 0 1 2 3 4 5 6 7; do
    dac_pads[$bit]=$(instance sg13g2_IOPadOut30mA "$chip" "u_pad_dac_data$bit")
  done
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
    for bit in "${!dac_pads[@]}"; do
      echo "\`define DAC_PAD$bit dut.${dac_pads[$bit]}.c2p"
    done
  } > "$work/kimbolton_fault_sites.svh"
fi

# FLOP STATE
# Without scan chains, on the RTL and on the synthesized netlists, the scan
# bursts write a random value into every flop at each shift edge, so that each
# capture starts from a state like the one that chains leave behind. The RTL
# gets a task that writes each flop variable that yosys infers. A netlist gets
# the write in the flop primitives of kit_state_cells.v, since Verilator takes
# far too long over thousands of references into cell instances. A netlist
# with stitched scan flops (6_final) gets neither, and its chains carry the
# random data.
if [ $mode = rtl ]; then
  top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
  elaborate=
  for library in sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C \
      sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C; do
    [ -f "$kit/$library.lib" ] || fail "missing kit library $library"
    elaborate+="read_liberty -lib $kit/$library.lib; "
  done
  elaborate+="read_slang --threads 1 --top $top --ignore-assertions ${design[*]}; hierarchy -top $top; proc; flatten; "
  yosys -q -l "$work/flops.log" -p "$elaborate write_json $work/flops.json" > /dev/null 2>&1 \
    || fail "flop list, log $work/flops.log"
  flop_inputs=("$work/flops.json" "$top")
else
  flop_inputs=("$work/models/sg13g2_stdcell.v" "$chip" "$partition")
fi
flop_state=$(python3 - "$mode" "$work/kimbolton_flop_state.svh" "$here/kit_state_cells.v" "$work/models/kit_state_cells.v" \
    "${flop_inputs[@]}" <<'EOF'
import json
import re
import sys

mode, output, primitives, primitives_copy = sys.argv[1:5]
text = open(primitives).read()
writes = []
bits = 0
chain_flops = 0


def reference(path):
    parts = []
    for part in path:
        if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', part):
            parts.append(part)
        else:
            parts.append('\\' + part + ' ')
    return 'dut.' + '.'.join(parts)


# A streaming target takes enums and unpacked arrays as well, which yosys
# gives as plain vectors.
def random_write(target, width):
    words = ', '.join(['random32()'] * ((width + 31) // 32))
    return f"    {{>>{{{target}}}}} = {width}'({{{words}}});"


def number(value):
    return value if isinstance(value, int) else int(value, 2)


if mode == 'rtl':
    source, top = sys.argv[5:7]
    design = json.load(open(source))['modules'][top]

    # flop outputs by variable
    names = {}
    for name, net in design['netnames'].items():
        if not net.get('hide_name', 0):
            for index, bit in enumerate(net['bits']):
                names.setdefault(bit, []).append((name, index))
    flop_bits = {}
    for cell_name, cell in design['cells'].items():
        if not re.fullmatch(r'\$\w*dff\w*', cell['type']):
            continue
        for bit in cell['connections']['Q']:
            found = names.get(bit, [])
            if len(found) > 1:
                found = [item for item in found if cell_name == '$driver$' + item[0]]
            if len(found) != 1:
                sys.exit(f'flop {cell_name} has no single variable at its output')
            flop_bits.setdefault(found[0][0], set()).add(found[0][1])
    for name in sorted(flop_bits):
        net = design['netnames'][name]
        target = reference(net['attributes'].get('hdlname', name).split(' '))
        width = len(net['bits'])
        if len(flop_bits[name]) != width:
            sys.exit(f'{name} is a flop in {len(flop_bits[name])} of its {width} bits')
        writes.append(random_write(target, width))
        bits += width

    # arrays written on a clock edge
    clocked = {cell['parameters']['MEMID'].lstrip('\\') for cell in design['cells'].values()
               if cell['type'].startswith('$memwr') and number(cell['parameters']['CLK_ENABLE'])}
    for name in sorted(design.get('memories', {})):
        memory = design['memories'][name]
        if name not in clocked:
            continue
        target = reference(memory['attributes'].get('hdlname', name).split(' '))
        width = number(memory['width'])
        first = number(memory['start_offset'])
        for index in range(first, first + number(memory['size'])):
            writes.append(random_write(f'{target}[{index}]', width))
            bits += width
    writes.append(f'    flop_state_writes += {bits};')
else:
    models, chip, partition = sys.argv[5:8]

    # state of each kit flop cell
    state = {}
    module = None
    for line in open(models):
        match = re.match(r'\s*module\s+(\w+)', line)
        if match:
            module = match.group(1)
        match = re.match(r'\s*ihp_dff\w*\s+(i_\w+)\s*\(', line)
        if match:
            state.setdefault(module, []).append(match.group(1) + '.q')

    def instances(netlist):
        text = open(netlist).read()
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);', text, re.M | re.S):
            kind, name, body = match.groups()
            if kind in state or kind == 'lane_pair':
                pins = dict(re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body))
                yield kind, name, pins

    pairs = []
    flops = {'chip': [], 'partition': []}
    for level, netlist in (('chip', chip), ('partition', partition)):
        for kind, name, pins in instances(netlist):
            if kind == 'lane_pair':
                pairs.append(name)
                continue
            flops[level].append((kind, name))
            if pins.get('SCD'):
                chain_flops += 1
    if len(pairs) != 2 or not flops['chip'] or not flops['partition']:
        sys.exit(f'{len(pairs)} lane pairs, {len(flops["chip"])} and {len(flops["partition"])} flops found')
    if chain_flops == 0:
        for level, copies in (('chip', 1), ('partition', len(pairs))):
            bits += copies * sum(len(state[kind]) for kind, name in flops[level])
        writes.append('    -> flop_state_load;')
        hook = ('  always @(kimbolton_fault_tb.flop_state_load) begin\n'
                "    q <= 1'($urandom);\n"
                '    kimbolton_fault_tb.flop_state_writes++;\n'
                '  end\n')
        text = re.sub(r'(^module ihp_dff\w*\b.*?)(^endmodule)', lambda match: match.group(1) + hook + match.group(2),
                      text, flags=re.M | re.S)
        kinds = len(re.findall(r'^module ihp_dff', text, re.M))
        if kinds == 0 or text.count('flop_state_load') != kinds:
            sys.exit(f'the flop primitives of {primitives} did not take the write')

open(primitives_copy, 'w').write(text)

with open(output, 'w') as file:
    file.write(f'  localparam int FLOP_STATE_BITS = {bits};\n\n')
    file.write('  task automatic flop_state_random();\n')
    file.write(''.join(line + '\n' for line in writes))
    file.write('  endtask\n')
print(bits, chain_flops)
EOF
) || fail "flop list: $flop_state"
read -r flop_bits chain_flops <<< "$flop_state"
models[0]=$work/models/kit_state_cells.v
if [ "$chain_flops" -gt 0 ]; then
  flop_note="flop state: $chain_flops scan flops with a connected scan input, loaded by the chains"
else
  [ "$flop_bits" -gt 0 ] || fail "no flops found for the scan bursts"
  flop_note="flop state: $flop_bits flop bits written at each shift edge"
fi
echo "$flop_note"

# BENCH EDIT
# BENCH_EDIT names a sed file that the bench is built from a copy of, so that
# a check can be run on a weakened bench.
bench=tb
if [ -n "${BENCH_EDIT:-}" ]; then
  [ -s "$BENCH_EDIT" ] || fail "missing $BENCH_EDIT"
  bench=$work/bench
  rm -rf "$bench"
  mkdir -p "$bench"
  cp tb/*.sv tb/*.svh "$bench/"
  changed=0
  for file in "$bench"/*; do
    sed -f "$BENCH_EDIT" "$file" > "$file.edited" || fail "cannot apply $BENCH_EDIT"
    cmp -s "$file" "$file.edited" || changed=$((changed + 1))
    mv "$file.edited" "$file"
  done
  [ $changed -gt 0 ] || fail "$BENCH_EDIT changed nothing"
  echo "$BENCH_EDIT changed $changed bench files"
fi

# BUILD
verilator --binary --timing -Wno-fatal --top-module kimbolton_fault_tb "-I$bench" "-I$work" -DFUNCTIONAL "${defines[@]}" \
  --Mdir "$work/obj" -j 2 "${models[@]}" "${design[@]}" \
  "$bench/sram_guard_check.sv" "$bench/sram_port_check.sv" "$bench/kimbolton_fault_tb.sv" > "$work/build.log" 2>&1 \
  || { grep -A4 '%Error' "$work/build.log" | head -30 || true; fail "build, log $work/build.log"; }

# RUNS
# The two fault runs first, side by side, then the scan bursts, the exit from
# test mode into BIST and every run of the main bench, two at a time.
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
runs=("+test=faults" "+test=faults_functional" "+test=scan_bursts" "+test=test_mode_exit" "+test=production" "${runs[@]}")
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
  echo "$flop_note"
  echo
  printf '%-18s %-6s %-12s %-11s %-16s %-14s %-16s %s\n' run bench "guard fails" "port fails" "BIST_EN changes" \
    "both ports on" "test mode edges" "test mode accesses"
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
  test_lines=$(grep -c '^MACRO PIN TEST MODE ' "$log" || true)
  test_accesses=$(grep '^MACRO PIN TEST MODE ' "$log" | awk '{s += $(NF-1)} END {print s + 0}')
  test_min=$(grep '^MACRO PIN TEST MODE ' "$log" | sed 's/.* \([0-9]*\) edges in test mode.*/\1/' | sort -n | head -1)
  unparsed=$(grep '^MACRO PIN ' "$log" | grep -cvE '^MACRO PIN (CHECKED .* guard: [0-9]+ edges, [0-9]+ BIST_EN changes, [0-9]+ failures|CHECKED .* ports: [0-9]+ edges, [0-9]+ with both ports enabled, [0-9]+ failures|TEST MODE .* guard: [0-9]+ edges in test mode, [0-9]+ accesses|FAIL .* (guard|ports|test_mode): .+)$' || true)
  printf '%-18s %-6s %-12s %-11s %-16s %-14s %-16s %s\n' "$name" "$bench" "$guard_fails" "$port_fails" \
    "${changes_min:--}" "${both:--}" "${test_min:--}" "$test_accesses" >> "$summary"
  grep -h '^MACRO PIN FAIL .* guard: ' "$log" | head -3 || true
  grep -h '^MACRO PIN FAIL .* ports: ' "$log" | head -3 || true
  grep -h '^MACRO PIN FAIL .* test_mode: ' "$log" | head -3 || true
  problem=
  [ $bench = PASS ] || problem="bench did not pass"
  [ "$guard_lines" -eq 9 ] && [ "$port_lines" -eq 1 ] || problem="$problem, $guard_lines guard and $port_lines port checkers reported, not 9 and 1"
  [ "$guard_fails" -eq 0 ] || problem="$problem, $guard_fails guard failures"
  [ "$port_fails" -eq 0 ] || problem="$problem, $port_fails port failures"
  [ "$unparsed" -eq 0 ] || problem="$problem, $unparsed unparsed macro pin lines"
  [ "$test_lines" -eq 9 ] || problem="$problem, $test_lines checkers reported test mode, not 9"
  [ "$test_accesses" -eq 0 ] || problem="$problem, $test_accesses macro accesses in test mode"
  if [ "$name" = test_mode ] || [ "$name" = scan_bursts ] || [ "$name" = test_mode_exit ]; then
    [ "${test_min:-0}" -gt 0 ] || problem="$problem, a macro saw no test mode"
  fi
  if [ "$name" = faults ] || [ "$name" = faults_functional ] || [ "$name" = bist ]; then
    [ "${changes_min:-0}" -gt 0 ] || problem="$problem, a macro saw no BIST_EN change"
  fi

  # The random state must reach BIST_EN at every macro in the scan bursts.
  if [ "$name" = scan_bursts ] || [ "$name" = test_mode_exit ]; then
    [ "${changes_min:-0}" -gt 0 ] || problem="$problem, a macro saw no BIST_EN change"
    state_line=$(grep '^FLOP STATE ' "$log" | tail -1 || true)
    if [[ $state_line =~ ^FLOP\ STATE\ ([0-9]+)\ flop\ bits,\ ([0-9]+)\ writes\ at\ ([0-9]+)\ shift\ edges$ ]]; then
      [ "${BASH_REMATCH[1]}" -eq "$flop_bits" ] || problem="$problem, ${BASH_REMATCH[1]} flop bits in the bench, not $flop_bits"
      [ "$flop_bits" -eq 0 ] || [ "${BASH_REMATCH[3]}" -gt 0 ] || problem="$problem, no shift edge wrote the flops"
      [ "${BASH_REMATCH[2]}" -eq $((flop_bits * BASH_REMATCH[3])) ] \
        || problem="$problem, ${BASH_REMATCH[2]} flop writes at ${BASH_REMATCH[3]} shift edges, not $flop_bits at each"
    else
      problem="$problem, no flop state line"
    fi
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
# stuck at 0 on every port, and a write-data bit stuck at 1 and one stuck at
# 0 on the eight that write in function, which must match the list of misses.
# The production program runs each functional-pin case, each dac_data pad
# input stuck at 0 and at 1, and one case without a fault. A functional-pin
# case counts as caught where BIST or the program catches it, a pad case
# where the program does.
cases=78
production_cases=42
functional='[[:space:]][AB]_(ADDR|DIN)\['
pad='^u_pad_dac_data[0-7] c2p stuck-at-[01]$'
declare -A outcome
declare -A listed
declare -A source
declare -A production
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

# A pass with a fault must show a mismatch, the pass without one none.
production_order=()
production_log=$work/production.log
if [ -s "$production_log" ]; then
  grep -h 'planted [0-9]* times' "$production_log" || true
  while IFS= read -r line; do
    if [[ $line =~ ^PRODUCTION\ (PASS|MISS)\ (.+):\ ([0-9]+)\ mismatches\ in\ ([0-9]+)\ compares,\ ([0-9]+)\ tester\ cycles$ ]]; then
      word=${BASH_REMATCH[1]}
      case_name=${BASH_REMATCH[2]}
      mismatches=${BASH_REMATCH[3]}
      if [ "$case_name" = none ]; then
        production_clean_cycles=${BASH_REMATCH[5]}
        [ "$mismatches" -eq 0 ] && judged=PASS || judged=MISS
      else
        [ "$mismatches" -gt 0 ] && judged=PASS || judged=MISS
      fi
      if [ -n "${production[$case_name]:-}" ]; then
        echo "BIST FAULTS FAIL production case $case_name reported more than once"
        failures=$((failures + 1))
      elif [[ $case_name =~ $pad ]] && [ -n "${outcome[$case_name]:-}" ]; then
        echo "BIST FAULTS FAIL pad case $case_name reported by a BIST run"
        failures=$((failures + 1))
      elif [ "$case_name" != none ] && ! [[ $case_name =~ $pad ]] \
          && { [ -z "${outcome[$case_name]:-}" ] || ! [[ $case_name =~ $functional ]]; }; then
        echo "BIST FAULTS FAIL production case $case_name is not a functional-pin case of the BIST runs or a pad case"
        failures=$((failures + 1))
      elif [ "$word" != "$judged" ]; then
        echo "BIST FAULTS FAIL production case $case_name says $word with $mismatches mismatches"
        failures=$((failures + 1))
      else
        production_order+=("$case_name")
        if [[ $case_name =~ $pad ]]; then
          order+=("$case_name")
          outcome[$case_name]=MISS
          source[$case_name]=$production_log
        fi
      fi
      production[$case_name]=$mismatches
    else
      echo "BIST FAULTS FAIL unparsed line in $production_log: $line"
      failures=$((failures + 1))
    fi
  done < <(grep -h '^PRODUCTION' "$production_log" || true)
fi
if [ ${#production_order[@]} -ne $production_cases ]; then
  echo "BIST FAULTS FAIL ${#production_order[@]} production cases reported, not $production_cases"
  failures=$((failures + 1))
fi
[ "${production[none]:-}" = 0 ] || { echo "BIST FAULTS FAIL the production pass without a fault did not pass"; failures=$((failures + 1)); }
for case_name in "${order[@]}"; do
  if [[ $case_name =~ $functional ]] || [[ $case_name =~ $pad ]]; then
    if [ -z "${production[$case_name]:-}" ]; then
      echo "BIST FAULTS FAIL the production program did not run case $case_name"
      failures=$((failures + 1))
    elif [ "${production[$case_name]}" -gt 0 ] && [ "${outcome[$case_name]}" = MISS ]; then
      outcome[$case_name]=PASS
      source[$case_name]=$production_log
    elif [ "${outcome[$case_name]}" = MISS ]; then
      source[$case_name]=$production_log
    fi
  fi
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
production_caught=0
{
  echo
  echo "production program: ${production_clean_cycles:-no} tester cycles in the pass without a fault"
  echo
  printf '%-6s %-7s %-10s %s\n' result listed production case
} >> "$summary"
for case_name in "${order[@]}"; do
  result=${outcome[$case_name]}
  program=-
  if [ -n "${production[$case_name]:-}" ]; then
    program=missed
    if [ "$case_name" = none ]; then
      program=clean
    elif [ "${production[$case_name]}" -gt 0 ]; then
      program=caught
      production_caught=$((production_caught + 1))
    fi
  fi
  if [ -n "${listed[$case_name]:-}" ]; then
    printf '%-6s %-7s %-10s %s\n' "$result" yes "$program" "$case_name" >> "$summary"
    if [ "$result" = MISS ]; then
      missed=$((missed + 1))
    else
      echo "BIST FAULTS FAIL listed case $case_name was caught, $misses must be updated"
      failures=$((failures + 1))
    fi
  else
    printf '%-6s %-7s %-10s %s\n' "$result" no "$program" "$case_name" >> "$summary"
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
echo "production program: $production_caught functional-pin and pad faults caught" >> "$summary"

cat "$summary"
[ $failures -eq 0 ] || fail "$failures problems on $mode, $caught faults caught, $missed listed misses, summary $summary"
echo "BIST FAULTS PASS $mode: $caught faults caught, $missed listed misses (functional address and data pins, dac_data pads)," \
  "fault-free case clean, ${#names[@]} runs, no macro pin failure, no macro access in test mode"
