source flow/lib/setup.tcl
source flow/$level/setup.tcl

# One session for each mode and corner, since a mode's case analysis and a
# corner's parasitics are read once.
read_db $::env(INPUT)
read_views 0
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
read_spef -corner $corner [file rootname $::env(INPUT)]_$corner.spef

set spares [get_cells $::env(SPARES)]
set kind [expr {$corner eq "slow" ? "max" : "min"}]
foreach pin [get_pins -of_objects $spares -filter "direction == output"] {
  report_checks -path_delay $kind -through $pin -group_path_count 3 -endpoint_path_count 3 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
}
