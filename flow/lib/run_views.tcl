source flow/lib/setup.tcl
set timing_view 1
source flow/$level/setup.tcl

open_stage $::env(INPUT)

# The DEF beside the abstract gives its pins' antenna figures.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  write_def [file rootname $::env(OUTPUT)].def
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

# SCAN ENABLE
# The operating constraints hold the scan enable at 0, which leaves the pin
# without arcs in the view. The chip times it into the partition in scan
# test, so the views are written with its case value lifted.
if {[info exists scan_enable_port] && [llength [get_ports -quiet $scan_enable_port]] == 1} {
  unset_case_analysis [get_ports $scan_enable_port]
}

set spef [file rootname $::env(INPUT)]_$corner.spef
if {[file exists $spef]} {
  read_spef -corner $corner $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN)_$::env(CORNERS) -cell_name $::env(DESIGN) $::env(OUTPUT)

# REGISTER CLOCK ARRIVAL
# The view gives only the longest clock path, and the chip balances its own
# registers against the mean of these, so the arrivals are written beside it.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {[llength $arrivals] == 0} {
  error "no register clock pin found for the clock arrival file"
}
set channel [open [file rootname $::env(OUTPUT)].clock w]
puts $channel [format "registers %d mean %.4f min %.4f max %.4f" [llength $arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $channel
