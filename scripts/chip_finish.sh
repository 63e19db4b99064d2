#!/usr/bin/env bash
set -euo pipefail
[ $# -eq 3 ] || { echo "usage: $0 merged.gds routed.def out.gds" >&2; exit 2; }
merged=$1
def=$2
out=$3
read -r width height < <(awk '/^UNITS DISTANCE MICRONS/ {unit = $4}
  /^DIEAREA/ {printf "%.3f %.3f\n", ($7 - $3) / unit, ($8 - $4) / unit; exit}' "$def")
[ -n "${height:-}" ] || { echo "chip_finish: no die area in $def"; exit 1; }
scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
work=$(dirname "$out")

# SEAL RING
# The ring fills the die edge to edge, outside the bond pads.
klayout -n sg13g2 -zz -r "$scripts/sealring.py" -rd input="$merged" -rd width="$width" -rd height="$height" \
  -rd output="$work/6_sealed.gds"

# FILL
# Fill is placed only inside the seal ring, on every layer that takes it.
klayout -n sg13g2 -zz -r "$scripts/filler.py" -rd output_file="$work/6_kit_fill.gds" "$work/6_sealed.gds"
[ -s "$work/6_kit_fill.gds" ] || { echo "chip_finish: no $work/6_kit_fill.gds written"; exit 1; }

# The kit's raster leaves the routed core, and the partitions above all,
# under the minimum density of Metal2 and Metal4. The gaps between the wires
# are filled to a target on every metal.
klayout -zz -r "$(dirname "$0")/gap_fill.py" -rd input="$work/6_kit_fill.gds" -rd output="$out" \
  -rd layers="Metal1 Metal2 Metal3 Metal4 Metal5"
[ -s "$out" ] || { echo "chip_finish: no $out written"; exit 1; }
