# MACRO HOLD-OFF
set hold_net [add_macro_hold gain_men_reg]
foreach macro {u_gain_ram.u_macro u_int0_ram.u_macro u_int1_ram.u_macro} {
  gate_enable $macro A_MEN $hold_net
  gate_enable $macro A_BIST_MEN $hold_net
}

# SRAM DIODES
# The stricter reading of the kit's antenna deck found a gate at a ratio of
# 228.7 behind the address pins of an integrator SRAM in run full-9, which
# the router could not see, since the SRAM's LEF gives a gate area that
# leaves those nets far under the limit.
foreach macro {u_gain_ram.u_macro u_int0_ram.u_macro u_int1_ram.u_macro} {
  add_pin_diodes $macro {A_ADDR* A_BIST_ADDR*} address_diode_[lindex [split $macro .] 0]
}

# SPARE CELLS
add_spare_cells 5 5 {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_mux2_1}
