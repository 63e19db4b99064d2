# PORT BUFFERS
# Every port meets one buffer, so that the chip sees the same pin load and
# drive whatever the logic behind the pin becomes. The scan enable is held
# by case analysis, which buffer_ports skips, and gets its buffer below.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Timing-driven mode is left off because it stalled on the swapped scan
# flops of this kit. Routability mode inflates cells near the macro pins.
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding \
  -routability_driven

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_enable_port $scan_exclude $build/scan_chains.txt

# TIE-HIGH NETS
# One tie-high cell holds RESET_B of every flop without a reset and the
# SRAMs' A_BIST_BM and A_DLY, about 1,600 pins, and repair leaves a net from
# a tie cell alone. Its pins are cut into groups in row order, and each group
# gets a tie cell of its own at its centre.
proc split_tie_net {net group} {
  set block [ord::get_db_block]
  set driver "NULL"
  set keyed {}
  set band [ord::microns_to_dbu [expr {4 * $::row_height}]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm $x $y]
  }
  set master [[$driver getInst] getMaster]
  set output [[$driver getMTerm] getName]
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set count 0
  for {set first 0} {$first < [llength $ordered]} {incr first $group} {
    set members [lrange $ordered $first [expr {$first + $group - 1}]]
    set part [odb::dbNet_create $block tie_high_$count]
    set tie [odb::dbInst_create $block $master tie_high_cell_$count]
    [$tie findITerm $output] connect $part
    set sum_x 0
    set sum_y 0
    foreach item $members {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $part
      incr sum_x [lindex $item 3]
      incr sum_y [lindex $item 4]
    }
    $tie setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $tie setPlacementStatus PLACED
    incr count
  }
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  return $count
}

set tie_group 12
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
    continue
  }
  set net [[$inst findITerm L_HI] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > $tie_group + 1} {
    puts "tie-high net [$net getName]: [llength [$net getITerms]] pins on [split_tie_net $net $tie_group] tie cells"
  }
}

# SCAN ENABLE TREE
# Repair leaves the scan enable alone while the constraints hold it at 0, and
# its 1,600 pins then switch with a 40 ns slew in shift. The net gets a buffer
# at its port, and repair builds the tree with the case analysis lifted.
insert_buffer -net $scan_enable_port -buffer_cell sg13g2_buf_8 -buffer_name scan_enable_buffer \
  -net_name scan_enable_tree
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(SDC_FILE)

# The new tie cells and buffers are legalised here, because repair puts some
# inside the keep-outs along the SRAM pin edges.
detailed_placement
global_connect
