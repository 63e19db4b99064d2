# Bond pads have no function and no kit model, so they are left out.
read_db $::env(INPUT)
write_verilog -remove_cells [list bondpad_70x70] $::env(OUTPUT)
