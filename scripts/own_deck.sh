#!/usr/bin/env bash
# Runs one of the chip's own DRC decks (signoff/rules/NAME.drc, which the
# sign-off command runs as decks.own) on a GDS outside the sign-off command,
# as for its bad input, and lists its markers by rule. Fails on any marker,
# on a deck that stops or puts no rule into its report, and on an item that
# it cannot read.
set -euo pipefail
[ $# -eq 4 ] || { echo "usage: $0 deck.drc work_dir layout.gds top_cell" >&2; exit 2; }
deck=$1
work=$2
layout=$3
top=$4
name=$(basename "$deck" .drc)

fail() {
  echo "OWN DECK FAIL $name $*"
  exit 1
}

[ -s "$deck" ] || fail "missing $deck"
[ -s "$layout" ] || fail "missing $layout"
command -v klayout > /dev/null || fail "no klayout"
mkdir -p "$work"
# KLayout takes a relative report path from the layout's folder, so every
# path is made absolute.
work=$(cd "$work" && pwd)
layout=$(cd "$(dirname "$layout")" && pwd)/$(basename "$layout")
deck=$(cd "$(dirname "$deck")" && pwd)/$(basename "$deck")
rm -f "$work/$name.lyrdb" "$work/$name.log"
timeout 1800 klayout -b -r "$deck" -rd input="$layout" -rd top_cell="$top" -rd report="$work/$name.lyrdb" \
  > "$work/$name.log" 2>&1 || { tail -5 "$work/$name.log"; fail "klayout stopped, log $work/$name.log"; }
[ -s "$work/$name.lyrdb" ] || fail "no report $work/$name.lyrdb"

python3 - "$work/$name.lyrdb" "$top" <<'PYTHON' || fail "on $layout, report $work/$name.lyrdb"
import re
import sys
import xml.etree.ElementTree as tree

report, top = sys.argv[1:]
root = tree.parse(report).getroot()
if root.findtext('top-cell') != top or root.find('items') is None:
    print(f'{report} is no report on {top}')
    sys.exit(1)
rules = [category.findtext('name') for category in root.iterfind('.//categories/category')]
if not rules:
    print(f'{report} names no rule')
    sys.exit(1)
found = {}
for item in root.iterfind('items/item'):
    rule = item.findtext('category', '').strip("'\"")
    shapes = ' '.join(value.text or '' for value in item.iterfind('values/value'))
    points = [tuple(map(float, point)) for point in re.findall(r'(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)', shapes)]
    if rule not in rules or not points:
        print(f'unread item: {rule} {shapes[:80]}')
        sys.exit(1)
    xs, ys = zip(*points)
    found.setdefault(rule, []).append(f'({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})')
for rule in rules:
    places = found.get(rule, [])
    print(f'{rule}: {len(places)} markers {" ".join(places[:5])}')
if found:
    print(' '.join(f'{rule} {len(places)} markers' for rule, places in found.items()))
    sys.exit(1)
print(f'rules {" ".join(rules)}: no marker')
PYTHON
echo "OWN DECK PASS $name on $layout"
