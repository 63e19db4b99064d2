# PARTITION DIODES
# The partitions' abstracts have no antenna figures, so every net into a
# partition input gets a diode beside the pin on the chip's side.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "lane_pair"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set y [expr {[$inst getOrient] eq "MX" ? [$box yMin] - [ord::microns_to_dbu 10.0] : [$box yMax] + [ord::microns_to_dbu 10.0]}]
      add_diode [$iterm getNet] [$box xMin] $y partition_diode_$count
      incr count
    }
  }
}
puts "partition diodes $count"

# SRAM INPUT HOLD
# The trial route missed hold at the science SRAM's data and BIST inputs by
# up to 0.06 ns at the fast corner, after global-route repair with its 0.03 ns
# margin. Hold is repaired here first with a margin of 0.15 ns.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.15
