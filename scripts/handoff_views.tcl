source flow/lib/setup.tcl
source flow/lib/parasitics.tcl
source flow/$level/setup.tcl

# NETLISTS
# Bond pads have no function and no kit model, so both netlists leave them out.
if {$::env(VIEW) eq "netlist"} {
  read_db $::env(INPUT)
  write_verilog -remove_cells [list bondpad_70x70] $::env(OUTPUT)
  write_verilog -include_pwr_gnd -remove_cells [list bondpad_70x70] $::env(POWER_OUTPUT)
  exit
}

# TIMING MODELS
# Written as the flow writes the partition's views, with the clock tree
# propagated, the extraction of the one corner loaded and no driving cell.
# Every generated clock is deleted first, so that a forwarded clock port
# (dac_clk, sci_clk) gets a clock-to-output arc from clk like the data ports
# beside it. Left in, it gets an arc from itself, which OpenSTA drops
# on reading.
if {$::env(VIEW) eq "lib"} {
  set ::timing_view 1
  open_stage $::env(INPUT)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef -corner $::env(CORNERS) [file rootname $::env(INPUT)]_$::env(CORNERS).spef
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      delete_generated_clock $clock
    }
  }
  write_timing_model -library_name $::env(DESIGN)_$::env(CORNERS) -cell_name $::env(DESIGN) $::env(OUTPUT)
  exit
}

# CONSTRAINTS
# The mode's constraints are read as sign-off reads them, on the routed
# database with propagated clocks and the extraction of every corner, and
# written back as plain SDC. A port budget that follows the clock tree then
# names its reference register, and no script of the flow is needed to read
# the file.
read_db $::env(INPUT)
read_views 0
read_extracted_parasitics [file rootname $::env(INPUT)]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT)
