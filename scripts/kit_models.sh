#!/usr/bin/env bash
set -euo pipefail
out=$1
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
mkdir -p "$out"

for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"; do
  [ -f "$file" ] || { echo "missing kit model $file" >&2; exit 1; }
done

# CELLS
# Flops and latches get 0.1 ns from clock to Q, so that in a zero-delay
# simulation a flop behind a deeper clock path (tree, mux or gate) cannot take
# the new value of the flop ahead of it. Icarus 12 leaves the delayed pins of
# the timing checks undriven, so the cells read their pins directly.
sed -e 's/\bbuf (Q\(_N\)\?, /buf #0.1 (Q\1, /' -e '/^\s*wire delayed_[^;]*;\s*$/d' -e 's/delayed_//g' \
  "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
delayed=$(grep -c 'buf #0.1 (Q' "$out/sg13g2_stdcell.v")
[ "$delayed" -gt 20 ] || { echo "only $delayed cell outputs delayed in $out/sg13g2_stdcell.v" >&2; exit 1; }

# SRAMS
# The read data gets the same 0.1 ns.
for core in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  { echo '`timescale 1ns/10ps'; sed 's/^assign \([AB]_DOUT\) *= *\(dr_[a-z_]*\);/assign #0.1 \1 = \2;/' "$srams/$core.v"; } > "$out/$core.v"
  grep -q 'assign #0.1 A_DOUT' "$out/$core.v" || { echo "SRAM output not delayed in $out/$core.v" >&2; exit 1; }
done

# LIST
cat > "$out/files.txt" <<LIST
$cells/sg13g2_udp.v
$out/sg13g2_stdcell.v
$kit/sg13g2_io/verilog/sg13g2_io.v
$out/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$out/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v
LIST
