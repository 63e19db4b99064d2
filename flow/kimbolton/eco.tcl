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
