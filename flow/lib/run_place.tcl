source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/report.tcl
source flow/$level/setup.tcl

open_stage $::env(INPUT)

# SPARE FLOP CLOCKS
if {[info exists spare_local_clock] && $spare_local_clock} {
  clock_spares_locally
}

# ELECTRICAL REPAIR
# Every flop without a reset holds RESET_B on the one tie-high cell. Giving
# each its own tie cost 1,674 cells and broke legalisation in the lanes, so
# that net is left to repair_design, which buffers it like any other.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# LEGALISATION
# The padding of global placement is dropped here. With it, legalisation
# after repair moved cells far enough to cost 3 ns on the encode sums.
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring

# SETUP REPAIR
# The estimate here reads worse than after the clock tree, so only a small
# margin is bought at this stage.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 200
detailed_placement

check_placement -verbose
estimate_parasitics -placement
write_reports place
record_stage place
write_floorplan_summary place
write_db $::env(OUTPUT)
