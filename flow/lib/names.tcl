# NAME CLASHES
# The flow names some cells and their output nets alike (scan input delays,
# clock taps). DEF allows that, but Verilog does not, and read_spef then
# drops the net's inner nodes. Each such net is renamed.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net eq "NULL"} {
      continue
    }
    set name [$inst getName]_net
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
      error "cannot rename net [$net getName]: $name is taken"
    }
    $net rename $name
  }
}
