source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source flow/$level/setup.tcl

open_stage $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
hide_forwarded_clocks
set_flow_margins

# DETAILED ROUTE
set route_options [list -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# ANTENNAS AFTER ROUTING
# A net that the router took up a layer late can break the ratio again, so
# diodes are added and the router runs again, up to three times.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 10 {*}[antenna_repair_options]
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/route_antennas.txt

# A database with routing violations is kept under its own name for
# inspection, and the stage fails.
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db [file rootname $::env(OUTPUT)]_failed.odb
  error "detailed routing left $violations violations, see $build/reports/route_drc.rpt"
}
write_db $::env(OUTPUT)

# EXTRACTED TIMING
write_extracted_parasitics [file rootname $::env(OUTPUT)]
read_extracted_parasitics [file rootname $::env(OUTPUT)]
write_reports route
record_stage route
