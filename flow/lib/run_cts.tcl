source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/lib/names.tcl
source flow/$level/setup.tcl

open_stage $::env(INPUT)
source flow/$level/clock.tcl
detailed_placement

# Port budgets count from the mean clock arrival, which the SDC takes from
# the tree once it exists, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
hide_forwarded_clocks
set_flow_margins

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 200
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

# Taps and scan delays are named like their output nets, and read_spef then
# drops those nets' inner nodes. Left until the final stage, that read the
# root delay of the chip's tree 0.22 ns short at the fast corner in the
# routed repair of a trial of run full-7, so the nets are renamed here.
rename_clashing_nets

estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt
write_reports cts
record_stage cts
write_db $::env(OUTPUT)
