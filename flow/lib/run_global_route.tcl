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
hide_forwarded_clocks
set_flow_margins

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
# A level that lists repair_test_pins has nets that only its test mode
# drives, such as the chip's gated scan inputs, which repair passes over
# while the operating constraints hold those pins by case analysis, so the
# case analysis (0 in operation) is lifted for the electrical repair.
global_route -start_incremental
if {[info exists repair_test_pins]} {
  unset_case_analysis [get_ports $repair_test_pins]
}
repair_design -slew_margin 30 -cap_margin 40
if {[info exists repair_test_pins]} {
  set_case_analysis 0 [get_ports $repair_test_pins]
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair_design.rpt

# Detailed routing read the long nets between the pin strip and the lane
# band 0.3 to 0.6 ns slower than their global routes in the first routed run
# (route-2), so setup is repaired here with a margin of 0.3 ns.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.3 -max_passes 200
repair_timing -hold -hold_margin 0.03
if {[add_port_hold_delays 0.03] > 0} {
  repair_timing -hold -hold_margin 0.03
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair_timing.rpt
estimate_parasitics -global_routing

# A level with a test mode repairs hold from its pins in that mode too.
if {[info exists input_hold_sdc]} {
  read_test_mode $input_hold_sdc $input_hold_exceptions
  set endpoints [lsort -unique [input_hold_endpoints 0.05]]
  read_operating_mode $::env(SDC_FILE) $input_hold_test_pins
  set budget [input_hold_budget $endpoints 0.2 0.8]
  read_test_mode $input_hold_sdc $input_hold_exceptions
  add_input_hold_delays $budget 0.05 8
  if {[info exists scan_enable_hold_margin]} {
    add_scan_enable_delays $scan_enable_hold_margin 12
  }
  read_operating_mode $::env(SDC_FILE) $input_hold_test_pins
}

# A level may add cells that need the repaired timing, such as the chip's
# delay on its SPI read request (level_edits_after_timing).
if {[info procs level_edits_after_timing] ne ""} {
  level_edits_after_timing
}

# Electrical misses that timing repair leaves are repaired after routing,
# on extracted parasitics. A second repair_design here stopped on a net that
# timing repair had changed (RSZ-0074, EST-0104) in run full-2. A level may
# add cells of its own here for the gates that repair added.
global_route -start_incremental
if {[info procs level_edits_after_repair] ne ""} {
  level_edits_after_repair
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair_final.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30 {*}[antenna_repair_options]
check_placement -verbose
check_antennas -report_file $build/reports/grt_antennas.txt

estimate_parasitics -global_routing
write_reports grt
record_stage grt 0
write_db $::env(OUTPUT)
