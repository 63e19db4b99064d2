source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/$level/setup.tcl

open_stage $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# EDITS BEFORE ROUTING
source flow/$level/eco.tcl
global_connect
detailed_placement

# GLOBAL ROUTE
set_routing_adjustments
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
repair_antennas -iterations 5 -ratio_margin 30
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.03
detailed_placement

# FILL AND DETAILED ROUTE
# Fill cells alone, since decap cells break Metal1 spacing on this kit.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

estimate_parasitics -global_routing
write_reports route
record_stage route
write_db $::env(OUTPUT)
