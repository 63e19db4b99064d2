#!/usr/bin/env bash
set -euo pipefail
[ $# -eq 4 ] || { echo "usage: $0 base.gds eco.def out.gds 'Metal1 Via1 Metal2 Via2'" >&2; exit 2; }
base=$1
def=$2
out=$3
layers=$4
here=$(dirname "$0")
python=${PYTHON_EXE:-python3}
fail() { echo "eco_gds: $*" >&2; exit 1; }
for variable in PDK_ROOT PLATFORM_DIR SRAM_DIR PADS MACROS BLOCKS; do
  [ -n "${!variable:-}" ] || fail "$variable is not set (the flow's level settings of the chip)"
done
for file in "$base" "$def"; do
  [ -s "$file" ] || fail "no $file"
done
[ -n "$layers" ] || fail "no ECO layers"

# The partitions' LEF and GDS are read beside BUILD_DIR, as in the flow.
export BUILD_DIR=${BUILD_DIR:-$(dirname "$def")}
work=${out%.gds}.work
rm -rf "$work" "$out"
mkdir -p "$work"
start=$SECONDS

# STREAM
klayout -zz -r "$here/merge_gds.py" -rd routed="$def" -rd out="$work/stream.gds"
[ -s "$work/stream.gds" ] || fail "no $work/stream.gds written"
echo "eco_gds: stream written in $((SECONDS - start)) s"

# COMPOSE
"$python" "$here/eco_gds.py" compose --base "$base" --stream "$work/stream.gds" --layers "$layers" \
  --output "$work/composed.gds" --fill-input "$work/fill_input.gds"
echo "eco_gds: composed in $((SECONDS - start)) s"

# FILL
# The kit's fillers and the gap fill run as in the chip's finishing step, on
# the ECO layers only.
metals=()
filler_groups=(-rd no_activ)
for name in $layers; do
  case $name in
    Metal[1-5]) metals+=("$name") ;;
  esac
done
case " $layers " in
  *" TopMetal1 "* | *" TopMetal2 "*) ;;
  *) filler_groups+=(-rd no_topmetal) ;;
esac
[ ${#metals[@]} -gt 0 ] || filler_groups+=(-rd no_metal)
scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz -r "$scripts/filler.py" "${filler_groups[@]}" -rd output_file="$work/kit_fill.gds" \
  "$work/fill_input.gds"
[ -s "$work/kit_fill.gds" ] || fail "no $work/kit_fill.gds written"
"$python" "$here/eco_gds.py" add-fill --composed "$work/composed.gds" --fill "$work/kit_fill.gds" \
  --layers "$layers" --output "$work/kit_filled.gds"
echo "eco_gds: kit fill in $((SECONDS - start)) s"

if [ ${#metals[@]} -gt 0 ]; then
  klayout -zz -r "$here/gap_fill.py" -rd input="$work/kit_filled.gds" -rd output="$work/filled.gds" \
    -rd layers="${metals[*]}"
else
  cp "$work/kit_filled.gds" "$work/filled.gds"
fi
[ -s "$work/filled.gds" ] || fail "no $work/filled.gds written"
echo "eco_gds: fill done in $((SECONDS - start)) s"

# CHECK
# The output is written only once it matches the base outside the ECO layers.
"$python" "$here/gds_compare.py" "$base" "$work/filled.gds" --exclude $layers
mv "$work/filled.gds" "$out"
rm -rf "$work"
echo "eco_gds: wrote $out in $((SECONDS - start)) s"
