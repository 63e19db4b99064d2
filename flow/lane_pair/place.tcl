# PORT BUFFERS
# Every port meets one buffer, so that the chip sees the same pin load and
# drive whatever the logic behind the pin becomes. The scan enable and
# test_mode are held by case analysis, which buffer_ports skips, and get
# their buffers below.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Timing-driven mode is left off because it stalled on the swapped scan
# flops of this kit. Routability mode inflates cells near the macro pins.
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding \
  -routability_driven

# INPUT REGISTERS
# The chip launches most inputs late in the cycle, and global placement
# pulled some of their registers 550 um along the pin strip towards the
# logic they feed, which cost 1.5 ns on the port buffer's wire in run full-1.
# Such a register, with its port buffer, is moved to the pin when the paths
# from it keep 2.5 ns of slack with wires left out, since wires cost about
# 1 ns over that length. Moving every input register cost 1.7 ns on the
# error subtractors behind error_even and error_odd.
proc move_to_pin {inst bterm inset} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set inset [ord::microns_to_dbu 5.0]
set moved {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
      || [$bterm getName] in [list $clock_port rst_n $scan_enable_port] || [string match scan_in* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set registers {}
    foreach load [[[$buffer findITerm X] getNet] getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"
          && [get_property [get_pins [$inst getName]/Q] slack_max] >= 2.5} {
        lappend registers $inst
      }
    }
    if {[llength $registers] > 0} {
      move_to_pin $buffer $bterm $inset
      foreach inst $registers {
        move_to_pin $inst $bterm $inset
        lappend moved [$inst getName]
      }
    }
  }
}
puts "input registers moved to their pins: [llength $moved]: $moved"

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_enable_port $scan_exclude $build/scan_chains.txt

# The scan inputs join their chains only now, so buffer_ports has passed
# them by. Each gets its port buffer here, made in the database because
# insert_buffer stops in legalisation.
foreach chain $scan_chains {
  set bterm [[ord::get_db_block] findBTerm [lindex $chain 0]]
  set index [regsub -all {\D} [lindex $chain 0] {}]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_1] scan_in_buffer_$index]
  set buffered [odb::dbNet_create [ord::get_db_block] scan_in_buffered_$index]
  foreach iterm [[$bterm getNet] getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm X] connect $buffered
  move_to_pin $buffer $bterm $inset
}

# TIE-HIGH NETS
# One tie-high cell holds RESET_B of every flop without a reset and the
# SRAMs' A_BIST_BM and A_DLY, about 1,600 pins, and repair leaves a net from
# a tie cell alone. Its pins are cut into groups in row order, and each group
# gets a tie cell of its own at its centre.
proc split_tie_net {net group macro_group} {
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
    set on_macro [[[$iterm getInst] getMaster] isBlock]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm $x $y $on_macro]
  }
  set master [[$driver getInst] getMaster]
  set output [[$driver getMTerm] getName]
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set count 0
  foreach on_macro {0 1} size [list $group $macro_group] {
    set members [lsearch -all -inline -index 5 $ordered $on_macro]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set part [odb::dbNet_create $block tie_high_$count]
      set tie [odb::dbInst_create $block $master tie_high_cell_$count]
      [$tie findITerm $output] connect $part
      set sum_x 0
      set sum_y 0
      set slice [lrange $members $first [expr {$first + $size - 1}]]
      foreach item $slice {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $part
        incr sum_x [lindex $item 3]
        incr sum_y [lindex $item 4]
      }
      $tie setLocation [expr {$sum_x / [llength $slice]}] [expr {$sum_y / [llength $slice]}]
      $tie setPlacementStatus PLACED
      incr count
    }
  }
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  return $count
}

# The SRAM mask pins load a tie cell more than flop pins do: twelve of them
# on one cell reached 0.51 ns of slew at the typical corner, against the
# macro's 0.476 ns, so they are tied in groups of four.
set tie_group 12
set macro_tie_group 4
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
    continue
  }
  set net [[$inst findITerm L_HI] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > $tie_group + 1} {
    puts "tie-high net [$net getName]: [llength [$net getITerms]] pins on [split_tie_net $net $tie_group $macro_tie_group] tie cells"
  }
}

# SCAN ENABLE TREE
# Repair leaves the scan enable alone while the constraints hold it at 0, and
# its 1,600 pins then switch with a 40 ns slew in shift. The net gets a buffer
# at its port, and repair builds the tree with the case analysis lifted.
insert_buffer -net $scan_enable_port -buffer_cell sg13g2_buf_8 -buffer_name scan_enable_buffer \
  -net_name scan_enable_tree

# test_mode is held by case analysis as well, so it gets its port buffer here.
insert_buffer -net test_mode -buffer_cell sg13g2_buf_2 -buffer_name test_mode_buffer -net_name test_mode_buffered
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(SDC_FILE)

# The new tie cells and buffers are legalised here, because repair puts some
# inside the keep-outs along the SRAM pin edges.
detailed_placement
global_connect
