source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source flow/lib/repair.tcl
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
# The router stops with an error on any overflow. Its congestion report is
# written first, for the DRC viewer.
set_routing_adjustments
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/grt_congestion.rpt -verbose

# ELECTRICAL AND TIMING REPAIR
scale_wire_capacitance 1.5
estimate_parasitics -global_routing
# The margins cover extraction, which read the SRAM read data nets 10 to 20%
# over the pins' 64 fF limit and a few long nets over the slew limit in the
# first routed run.
repair_design -slew_margin 30 -cap_margin 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair_design.rpt

# Detailed routing read the long nets between the pin strip and the lane
# band 0.3 to 0.6 ns slower than their global routes in the first routed run
# (route-2), so setup is repaired here with a margin of 0.3 ns.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3 -max_passes 200
repair_timing -hold -hold_margin 0.03
if {[add_port_hold_delays 0.03] > 0} {
  repair_timing -hold -hold_margin 0.03
}
# Timing repair can leave a net over its limits again, as an input port
# buffer driving 0.42 pF in the third routed run, so the electrical repair
# runs once more after it.
repair_design -slew_margin 30 -cap_margin 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair_timing.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/grt_antennas.txt

estimate_parasitics -global_routing
write_reports grt
record_stage grt 0
write_db $::env(OUTPUT)
