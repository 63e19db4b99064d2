# INPUT DIODES
# Every input port gets a diode beside its pin, because the wire that the
# chip brings to it is not counted by the partition's own antenna repair.
set count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
    set box [$bterm getBBox]
    add_diode [$bterm getNet] [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 8.0]}] input_diode_$count
    incr count
  }
}
puts "input diodes $count"

# SRAM ADDRESS DIODES
# The stricter reading of the kit's antenna deck found a gate at a ratio of
# 228.7 behind the address pins of an integrator SRAM in run full-9, which
# the router could not see, since the SRAM's LEF gives a gate area that
# leaves those nets far under the limit. The gain SRAM's diodes stand in the
# routing channel along its pins, 10 um out, to keep them off the pin strip.
# The banks' stand 20 um out in the lane band, past the rows that the wires
# leaving the pins need.
foreach {macro distance} {u_gain_ram.u_macro 10.0 u_int0_ram.u_macro 20.0 u_int1_ram.u_macro 20.0} {
  add_pin_diodes $macro {A_ADDR* A_BIST_ADDR*} address_diode_[lindex [split $macro .] 0] $distance
}
