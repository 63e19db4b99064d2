source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/$level/setup.tcl

open_stage $::env(INPUT)
source flow/$level/place.tcl

estimate_parasitics -placement
write_reports place_global
record_stage place_global
write_floorplan_summary place_global
write_db $::env(OUTPUT)
