source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/pads.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/report.tcl
source flow/$level/setup.tcl

open_stage $::env(NETLIST)

# Synthesis buffers are sized for a wire load that no longer applies. The
# buffers that the RTL places by name, such as the forwarded clock gates,
# are kept.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match _* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
remove_buffers

source flow/$level/floorplan.tcl

# SPARE CELLS
# The spare flops must be in the netlist before the scan swap.
add_spare_cells $spare_columns $spare_rows [port_net $spare_clock]

if {[llength $scan_chains] > 0} {
  swap_scan_flops [llength $scan_chains]
}

source flow/$level/pdn.tcl
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not connected"
  }
}
hold_spare_gates

estimate_parasitics -placement
write_reports floorplan
record_stage floorplan
write_floorplan_summary floorplan
write_db $::env(OUTPUT)
