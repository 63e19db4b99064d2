source flow/lib/setup.tcl
source flow/$level/setup.tcl

open_stage $::env(INPUT)
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
