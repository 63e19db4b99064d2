source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source flow/$level/setup.tcl

# FORWARDED PORTS
# A session with both corners loaded leaves out every path that a forwarded
# clock captures, because OpenSTA then mixes the corners in the generated
# clock's latency. The data ports beside dac_clk and sci_clk are therefore
# repaired here on their own, setup with the slow corner alone and hold with
# the fast corner alone, as sign-off times them. Every other endpoint is
# left out of this session.
if {![info exists forwarded_clocks]} {
  puts "no forwarded clocks"
  exit
}
set corner $::env(CORNERS)
open_stage $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set outputs {}
foreach port [get_ports $forwarded_ports] {
  if {[get_property $port direction] eq "output"} {
    lappend outputs $port
  }
}
set others [all_registers -data_pins]
foreach inst [concat [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] [get_cells -quiet -filter "ref_name == lane_pair" *]] {
  lappend others {*}[get_pins -of_objects $inst -filter "direction == input"]
}
foreach port [all_outputs] {
  if {[lsearch -exact $outputs $port] < 0} {
    lappend others $port
  }
}
set_false_path -to $others

scale_wire_capacitance 1.5
set_wire_rc -signal -layer Metal3
estimate_parasitics -placement

proc port_slack {kind} {
  set worst [get_property [lindex [find_timing_paths -to $::outputs -path_delay $kind -group_path_count 1 -sort_by_slack] 0] slack]
  return [format "%.3f" $worst]
}

set delay [expr {$corner eq "slow" ? "max" : "min"}]
puts "forwarded ports before repair ($corner, $delay): [port_slack $delay] ns"
global_route -start_incremental
if {$corner eq "slow"} {
  # Each data port leaves a flop on the same tap as its interface's divider
  # flop and drives 10 pF through a 30 mA pad, as the clock port does. The
  # 5% derate on the two pads' 4 ns, late on the data and early on the
  # clock, takes most of the setup slack (+0.07 ns at sci_data[2] in a trial
  # of run full-7), and no repair can reach the pads. Buffers therefore go
  # in front of the interface's clock buffer until its data ports have
  # 0.2 ns, four at most. Hold at these ports is checked against the
  # previous rising edge and had over 6 ns.
  set block [ord::get_db_block]
  foreach {clock buffer_name} $forwarded_clock_buffers {
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} {
      error "no clock buffer $buffer_name for $clock"
    }
    for {set count 0} {$count < 4} {incr count} {
      set worst [get_property [lindex [find_timing_paths -to [get_clocks $clock] -path_delay max -group_path_count 1] 0] slack]
      puts [format "%s: data ports at %.3f ns" $clock $worst]
      if {$worst >= 0.2} {
        break
      }
      set input [$buffer findITerm A]
      set net [$input getNet]
      set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] ${clock}_delay_$count]
      set delayed [odb::dbNet_create $block ${clock}_delayed_$count]
      # The clock buffer is dont_touch, so that repair leaves it alone.
      $buffer setDoNotTouch 0
      $input disconnect
      [$delay_cell findITerm A] connect $net
      [$delay_cell findITerm X] connect $delayed
      $input connect $delayed
      $buffer setDoNotTouch 1
      set box [$buffer getBBox]
      $delay_cell setLocation [$box xMin] [$box yMin]
      $delay_cell setPlacementStatus PLACED
      estimate_parasitics -placement
    }
  }
  repair_timing -setup -setup_margin 0.2 -skip_buffer_removal
} else {
  repair_timing -hold -hold_margin 0.05
}
detailed_placement
global_route -end_incremental
estimate_parasitics -placement
puts "forwarded ports after repair ($corner, $delay): [port_slack $delay] ns"
check_placement -verbose
write_db $::env(OUTPUT)
