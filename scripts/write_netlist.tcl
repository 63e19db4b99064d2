read_db $::env(INPUT)

# NAME CLASHES
# The flow names some cells and their output nets alike (scan input delays,
# clock taps). DEF allows that but Verilog does not, so each such net is
# renamed in this session before the netlist is written.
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

# Bond pads have no function and no kit model, so they are left out.
write_verilog -remove_cells [list bondpad_70x70] $::env(OUTPUT)
