source flow/lib/setup.tcl
source flow/$level/setup.tcl

open_stage $::env(INPUT)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  exit
}

# The SDC's driving cell would be counted into every arc of the model, which
# makes hold at the top look better than flat timing, so inputs are driven
# ideally here.
set_drive 0 [all_inputs]
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_$::env(CORNERS) -cell_name $::env(DESIGN) $::env(OUTPUT)
