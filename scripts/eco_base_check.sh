#!/usr/bin/env bash
# Usage: eco_base_check.sh SUMS BUILD. The release that an ECO starts from
# must be rebuilt exactly as it was released, or the ECO's metal would not
# fit the base masks.
set -u
sums=$1
build=$2

fail() {
  echo "ECO BASE FAIL $*"
  exit 1
}

[ -s "$sums" ] || fail "missing $sums"
[ -d "$build" ] || fail "missing $build"
entries=$(grep -vc '^#' "$sums")
[ "$entries" -gt 0 ] || fail "no sums in $sums"
while read -r sum file; do
  [ -s "$build/$file" ] || fail "missing $build/$file"
  actual=$(sha256sum "$build/$file" | cut -d' ' -f1)
  [ "$actual" = "$sum" ] || fail "$file differs from the released database ($actual against $sum)"
done < <(grep -v '^#' "$sums")
echo "ECO BASE PASS $entries final DEF files match $sums"
