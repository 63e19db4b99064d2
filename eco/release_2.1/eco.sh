#!/usr/bin/env bash
# Usage: eco.sh BASE_DB OUT_DIR. Runs from the checkout's root with the
# chip's flow variables set, as make gives them.
set -euo pipefail
base=$1
out=$2
here=eco/release_2.1
work=$out/eco
mkdir -p "$work"

fail() {
  echo "ECO FAIL $*"
  exit 1
}

# SPARE AND ROUTE
# The nearest free spare group is tried first. A form whose pins the
# router cannot reach without a short against held wiring is passed over,
# since no other net may move.
skipped=""
for attempt in 1 2 3 4 5 6; do
  log=$work/attempt_$attempt
  SKIP="$skipped" INPUT=$base OUTPUT=$work/edit.odb CHANGED=$work/changed.txt REVISION_BIT=1 \
    openroad -threads "$THREADS" -exit $here/edit.tcl > $log.edit.log 2>&1 \
    || { tail -5 $log.edit.log; fail "edit, attempt $attempt"; }
  grep '^ECO:' $log.edit.log
  spare=$(sed -n 's/^ECO: spare \(spare_[0-9]*:[a-z_]*\) .*/\1/p' $log.edit.log)
  [ -n "$spare" ] || fail "no spare named in $log.edit.log"

  python3 $here/def_wiring.py $work/edit.def "$PLATFORM_DIR/lef/sg13g2_tech.lef" $work/changed.txt $work/held.def \
    || fail "special wiring"
  if HELD_DEF=$work/held.def WORK=$work OUTPUT=$work/routed.def \
      openroad -threads "$THREADS" -exit $here/route.tcl > $log.route.log 2>&1; then
    echo "ECO: $spare routed on attempt $attempt"
    break
  fi
  grep -A3 '^violation type' $work/route_drc.rpt | head -8 || true
  echo "ECO: $spare left routing violations, passed over"
  skipped="$skipped $spare"
  rm -f $work/routed.def
done
[ -s $work/routed.def ] || fail "no spare could be routed"
rm -f $work/held.def

# WIRING INTO THE DATABASE
INPUT=$work/edit.odb CHANGED=$work/changed.txt ROUTED_DEF=$work/routed.def OUTPUT=$work/spliced.odb \
  openroad -python -exit $here/splice.py > $work/splice.log 2>&1 || { tail -5 $work/splice.log; fail "splice"; }
grep '^ECO:' $work/splice.log

# FINAL DATABASE AND EXTRACTION
INPUT=$work/spliced.odb OUTPUT=$out/6_final.odb \
  openroad -threads "$THREADS" -exit $here/final.tcl > $work/final.log 2>&1 || { tail -5 $work/final.log; fail "final"; }
sed -n 's/^ECO: cells used: //p' $work/attempt_$attempt.edit.log > $out/eco_cells.txt
[ -s $out/eco_cells.txt ] || fail "no cells named in the edit log"
grep "^kimbolton *final" $work/final.log || fail "no final record line"
