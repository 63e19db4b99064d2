source flow/lib/names.tcl
read_db $::env(INPUT)
rename_clashing_nets

# Bond pads have no function and no kit model, so they are left out.
write_verilog -remove_cells [list bondpad_70x70] $::env(OUTPUT)
