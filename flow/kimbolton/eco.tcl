# PARTITION INPUT DIODES
# The router judges each net into a partition input by the gate and
# diffusion areas in the partition's abstract, and finds none over the
# kit's ratio (make abstract-antenna). The stricter reading of the kit's
# antenna deck counts no driver that only a higher metal joins, and in run
# full-13, without these diodes, it read 420.3 on Metal4, 254.8 and 229.7 on
# Metal3 at partition input gates behind long chip wires. So every net into
# a partition input also gets a diode beside the pin on the chip's side, as
# in release 1.3.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $::env(BLOCKS) [[$inst getMaster] getName]] < 0} {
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
puts "partition input diodes $count"

# OUTPUT LOAD DIODES
# A diode beside each gate that a partition output drives
# (add_output_load_diodes, with its reasons, in interfaces.tcl). Timing
# repair adds gates on these nets, so the step runs again after repair.
add_output_load_diodes

# SRAM ADDRESS DIODES
# The stricter antenna reading gave 211 behind the code SRAM's address pins
# in run full-12, over the kit's 200, where the router saw nothing.
add_pin_diodes [[find_macro *u_code_ram*] getName] {A_ADDR* A_BIST_ADDR*} address_diode_code 20.0
add_pin_diodes [[find_macro *u_sci_ram*] getName] {A_ADDR* B_ADDR* A_BIST_ADDR* B_BIST_ADDR*} address_diode_science 20.0

# RESET PIN DELAY
# In scan mode test_mode takes rst_n around the reset synchronizers to every
# flop, and the tester releases it at the clock edge on the pins, 2 to 3 ns
# before the clock reaches the flops through the tree. Removal failed by
# 1.35 ns (slow) and 0.77 ns (fast) in run full-1. Five delay cells after the
# pad hold the release back by about 3.6 ns (slow) and 1.4 ns (fast). In
# operation the pin is bounded by its 7.27 ns maximum delay, which had
# 4.4 ns to spare.
set reset_pad [pad_on_port rst_n]
set reset_net [[$reset_pad findITerm p2c] getNet]
set loads {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm getInst] ne $reset_pad} {
    lappend loads $iterm
  }
}
set core [[ord::get_db_block] getCoreArea]
set box [[$reset_pad findITerm p2c] getBBox]
set inset [ord::microns_to_dbu 5.0]
set x [expr {min(max([$box xMin], [$core xMin] + $inset), [$core xMax] - $inset)}]
set y [expr {min(max([$box yMin], [$core yMin] + $inset), [$core yMax] - $inset)}]
set previous $reset_net
for {set cell 0} {$cell < 5} {incr cell} {
  set delay [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] reset_delay_$cell]
  [$delay findITerm A] connect $previous
  set previous [odb::dbNet_create [ord::get_db_block] reset_delayed_$cell]
  [$delay findITerm X] connect $previous
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $previous
}
