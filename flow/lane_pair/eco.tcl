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
