source flow/lib/setup.tcl
source flow/$level/setup.tcl

open_stage $::env(INPUT)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  exit
}

# From the clock tree on, the views carry the propagated insertion delay,
# and a routed stage its extracted wires of the one corner loaded.
set corner $::env(CORNERS)
if {[regexp {/[4-6]_[^/]*$} $::env(INPUT)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
set spef [file rootname $::env(INPUT)]_$corner.spef
if {[file exists $spef]} {
  read_spef -corner $corner $spef
} else {
  estimate_parasitics -placement
}

# The SDC's driving cell would be counted into every arc of the model, which
# makes hold at the top look better than flat timing, so inputs are driven
# ideally here.
set_drive 0 [all_inputs]
write_timing_model -library_name $::env(DESIGN)_$::env(CORNERS) -cell_name $::env(DESIGN) $::env(OUTPUT)
