#!/usr/bin/env bash
set -uo pipefail
[ $# -ge 6 ] || {
  echo "usage: $0 flat-timing|macro-slack work_dir chip.v lane_pair.v chip_spef_stem lane_pair_spef_stem [bad_input.sed|.sdc]" >&2
  exit 2
}
check=$1
work=$2
chip=$3
partition=$4
chip_spef=$5
partition_spef=$6
bad_input=${7:-}
here=$(dirname "$0")

case $check in
  flat-timing)
    title="FLAT TIMING"
    script=$here/flat_timing.tcl
    sessions="func:slow func:fast bist:slow bist:fast scan:slow scan:fast"
    ;;
  macro-slack)
    title="MACRO SLACK"
    script=$here/macro_slack.tcl
    sessions="func:slow"
    ;;
  *)
    echo "unknown check $check" >&2
    exit 2
    ;;
esac

fail() {
  echo "$title FAIL $*"
  exit 1
}

# INPUTS
command -v sta > /dev/null || fail "no sta"
files=("$chip" "$partition" "$script" "$here/flat_sta.tcl" "$here/spef_join.tcl" ${bad_input:+"$bad_input"})
for session in $sessions; do
  files+=("constraints/kimbolton_${session%:*}.sdc" "${chip_spef}_${session#*:}.spef" "${partition_spef}_${session#*:}.spef")
done
for file in "${files[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work"
rm -rf "${work:?}"/*

# BAD INPUT
# A sed script edits a copy of the chip netlist, and an SDC file is read
# after each mode's constraints.
extra_sdc=
case $bad_input in
  "") ;;
  *.sed)
    sed -f "$bad_input" "$chip" > "$work/chip_edited.v"
    cmp -s "$chip" "$work/chip_edited.v" && fail "$bad_input changed nothing"
    chip=$work/chip_edited.v
    ;;
  *.sdc)
    extra_sdc=$bad_input
    ;;
  *)
    fail "unknown kind of bad input $bad_input"
    ;;
esac

# SESSIONS
# One corner a session, because with several corners loaded a generated
# clock's latency mixes them. At most four run at once.
run_session() {
  local mode=$1
  local corner=$2
  local folder=$work/${mode}_$corner
  mkdir -p "$folder"
  MODE=$mode CORNER=$corner WORK=$folder SDC=constraints/kimbolton_$mode.sdc EXTRA_SDC=$extra_sdc \
    CHIP_NETLIST=$chip BLOCK_NETLIST=$partition \
    CHIP_SPEF=${chip_spef}_$corner.spef BLOCK_SPEF=${partition_spef}_$corner.spef \
    timeout 3600 sta -no_init -no_splash -threads 2 -exit "$script" > "$folder/sta.log" 2>&1
  echo $? > "$folder/status"
}

for session in $sessions; do
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  run_session "${session%:*}" "${session#*:}" &
done
wait

# SUMMARY
# The closing line gives each distinct problem once, with the sessions that
# showed it. The whole summary is also kept in the work folder.
summarize() {
  reasons=()
  declare -A sessions_of
  for session in $sessions; do
    name=${session/:/ }
    folder=$work/${session/:/_}
    status=$(cat "$folder/status" 2> /dev/null || echo none)
    if [ "$status" != 0 ] || [ ! -s "$folder/summary.txt" ] || grep -q '^Error' "$folder/sta.log"; then
      echo "$name: STA error (exit $status), log $folder/sta.log"
      grep -m 3 '^Error' "$folder/sta.log" | sed 's/^/  /'
      problem="STA error"
      [ -n "${sessions_of[$problem]:-}" ] || reasons+=("$problem")
      sessions_of[$problem]+="${sessions_of[$problem]:+, }$name"
      continue
    fi
    cat "$folder/summary.txt"
    warnings=$(grep -o '^Warning [0-9]*' "$folder/sta.log" | sort | uniq -c | awk '{printf "%s%s x%d", sep, $3, $1; sep=", "}')
    echo "  warnings: ${warnings:-none} (listed in $folder/warnings.txt)"
    grep '^Warning' "$folder/sta.log" > "$folder/warnings.txt"
    while IFS= read -r problem; do
      [ -n "$problem" ] || continue
      echo "  $problem"
      problem=${problem%%:*}
      [ -n "${sessions_of[$problem]:-}" ] || reasons+=("$problem")
      sessions_of[$problem]+="${sessions_of[$problem]:+, }$name"
    done < "$folder/problems.txt"
  done

  if [ ${#reasons[@]} -eq 0 ]; then
    echo "$title PASS"
    return 0
  fi
  text=
  for problem in "${reasons[@]}"; do
    text+="${text:+; }$problem"
    [ "$sessions" = func:slow ] || text+=" (${sessions_of[$problem]})"
  done
  echo "$title FAIL $text"
  return 1
}
summarize | tee "$work/summary.txt"
exit "${PIPESTATUS[0]}"
