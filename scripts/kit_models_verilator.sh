#!/usr/bin/env bash
set -euo pipefail
out=$1
here=$(dirname "$0")
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
mkdir -p "$out"

fail() {
  echo "kit models: $*" >&2
  exit 1
}

# CELLS
# Verilator cannot run the timing checks' delayed pins, so the cells read
# their pins directly, and the primitives become the modules of
# kit_state_cells.v, each instance named after its output.
[ -f "$cells" ] || fail "missing $cells"
sed -e '/^\s*wire delayed_[^;]*;\s*$/d' -e 's/delayed_//g' \
  -e 's/^\(\s*\)\(ihp_[a-z0-9_]*\) *( *\([A-Za-z0-9_]*\)/\1\2 i_\3 (\3/' \
  "$cells" > "$out/sg13g2_stdcell.v"
for primitive in $(grep -o '^\s*ihp_[a-z0-9_]* i_' "$out/sg13g2_stdcell.v" | awk '{print $1}' | sort -u); do
  grep -q "^module $primitive " "$here/kit_state_cells.v" || fail "no stand-in for kit primitive $primitive"
done

# PADS
# The pad models declare every pad pin inout, which Verilator refuses on a pad
# that only drives or only receives.
sed -e '/^module sg13g2_IOPadIn /,/^endmodule/s/^\tinout pad;/\tinput pad;/' \
  -e '/^module sg13g2_IOPad\(Tri\)\?Out[0-9]*mA /,/^endmodule/s/^\tinout pad;/\toutput pad;/' \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$out/sg13g2_io.v"
grep -q 'input pad;' "$out/sg13g2_io.v" || fail "pad model not changed"

# LIST
{
  echo "$here/kit_state_cells.v"
  echo "$out/sg13g2_stdcell.v"
  echo "$out/sg13g2_io.v"
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
      RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    [ -f "$kit/sg13g2_sram/verilog/$model.v" ] || fail "missing kit model $model"
    echo "$kit/sg13g2_sram/verilog/$model.v"
  done
} > "$out/files.txt"
