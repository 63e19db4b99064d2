# Bad input for make targets-bad: the chip's share of chain 2 is cut out, so
# the chain holds only its partition chain. The partition pin takes the net
# of the last scan input delay cell, which fed the chain's first chip flop,
# and that flop's SCD is left open.
# A plain flop on the core clock is added as well, which no chain holds.
# Sourced by scripts/targets_structure.tcl on the chip database. The targets
# report must fail on the chip's chain lengths and on the flop off the chains.
set block [ord::get_db_block]
set first [[[$block findInst scan_in_delay_2_3] findITerm X] getNet]
foreach iterm [$first getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
  }
}
set partition_input [[$block findInst u_pair1] findITerm {scan_in[0]}]
$partition_input disconnect
$partition_input connect $first

set plain [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] unscanned_flop]
[$plain findITerm CLK] connect [[[$block findInst spare_0_flop] findITerm CLK] getNet]
