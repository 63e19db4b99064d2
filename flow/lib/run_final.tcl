source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source flow/lib/names.tcl
source flow/lib/spares.tcl
source flow/$level/setup.tcl

open_stage $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
hide_forwarded_clocks

# SPARE FLOPS
# The routed repairs buffer the spare flops' scan inputs like any other, so
# the flops are held only from the final database on.
hold_spare_flops

# FILL
# Fill cells alone, since decap cells break Metal1 spacing on this kit.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
rename_clashing_nets
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v

# EXTRACTED TIMING
# Fill cells leave the session again, so that the recorded count and area
# are the design's own.
remove_fillers
write_extracted_parasitics [file rootname $::env(OUTPUT)]
read_extracted_parasitics [file rootname $::env(OUTPUT)]
write_reports final
record_stage final
