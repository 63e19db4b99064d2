#!/usr/bin/env bash
# The kit's antenna deck with every gate judged on its own wire, whatever
# higher metal joins it to a driver, as the sign-off notes on closing give
# it. A gate may stand up to ANTENNA_RATIO_LIMIT (220), against the rule's
# 200.
set -euo pipefail
[ $# -eq 3 ] || { echo "usage: $0 work_dir layout.gds top_cell" >&2; exit 2; }
work=$1
layout=$2
top=$3
limit=${ANTENNA_RATIO_LIMIT:-220}
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "ANTENNA STRICT FAIL $*"
  exit 1
}

[ -s "$decks/antenna.drc" ] || fail "missing $decks/antenna.drc"
[ -s "$layout" ] || fail "missing $layout"
command -v klayout > /dev/null || fail "no klayout"
mkdir -p "$work"
rm -f "$work/report.lyrdb" "$work/klayout.log"

# The deck takes paths from the layout's folder, so both are made absolute.
work=$(cd "$work" && pwd)
layout=$(cd "$(dirname "$layout")" && pwd)/$(basename "$layout")

# DECK
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
for text in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$text" "$work/strict.drc" || fail "the kit's deck has changed: no '$text' in $work/strict.drc"
done

# RUN
timeout 3600 klayout -b -r "$work/strict.drc" -rd input="$layout" -rd topcell="$top" \
  -rd report="$work/report.lyrdb" > "$work/klayout.log" 2>&1 || fail "klayout stopped, log $work/klayout.log"
[ -s "$work/report.lyrdb" ] || fail "no report $work/report.lyrdb"

# GATES
python3 - "$work/report.lyrdb" "$limit" "$layout" <<'PYTHON' || fail "$layout, report $work/report.lyrdb"
import re
import sys
import xml.etree.ElementTree as tree

report, limit, layout = sys.argv[1], float(sys.argv[2]), sys.argv[3]
gates = {}
problems = 0
for item in tree.parse(report).getroot().find('items').findall('item'):
    category = item.find('category').text.strip("'")
    values = [value.text for value in item.find('values').findall('value')]
    shape = values[0] if values else ''
    sums = {}
    # Ant.b_Metal1 gives its ratio as m1_ratio, before the first sum
    for value in values[1:]:
        found = re.match(r'\[#(\w+)\] float: (\S+)$', value)
        if found and (found.group(1).startswith('sum_') or found.group(1) == 'm1_ratio'):
            sums[found.group(1)] = float(found.group(2))
    if not category.startswith('Ant.b_') or not shape.startswith('polygon: ') or not sums:
        print(f'unread item in {category}: {values[:2]}')
        problems += 1
        continue
    ratio = max(sums.values())
    if shape not in gates or ratio > gates[shape][0]:
        gates[shape] = (ratio, category)
over = 0
for shape, (ratio, category) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
    print(f'{ratio:7.1f}  {category:18s} {shape[9:]}')
    if ratio > limit:
        over += 1
worst = max([ratio for ratio, _ in gates.values()], default=0.0)
if problems or over:
    print(f'{over} gates over {limit:.0f}, {problems} unread items, worst {worst:.1f}')
    sys.exit(1)
print(f'ANTENNA STRICT PASS {layout}: {len(gates)} gates over 200, worst {worst:.1f}, limit {limit:.0f}')
PYTHON
