# The chip before routing has no extracted wires. Placement estimates from
# the platform's layer values stand in for both corners, for trial runs of
# the flat checks only. The netlist is written in the same session, so that
# the nets that it renames carry the same names in the SPEF.
source [file join [file dirname [info script]] write_netlist.tcl]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)_slow.spef
file copy -force $::env(SPEF)_slow.spef $::env(SPEF)_fast.spef
