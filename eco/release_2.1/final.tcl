source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source flow/$level/setup.tcl

open_stage $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
hide_forwarded_clocks

check_placement -verbose
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v

# EXTRACTED TIMING
# As in the frozen flow's final stage: fill cells leave the session, so that
# the recorded count and area are the design's own.
remove_fillers
write_extracted_parasitics [file rootname $::env(OUTPUT)]
read_extracted_parasitics [file rootname $::env(OUTPUT)]
write_reports final
record_stage final
