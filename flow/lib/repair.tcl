# HOLD AT PORTS
# Repair adds no hold buffer on a net that a port drives, such as a scan
# input wired straight to the first flop of its chain. Each such pin that
# misses hold by less than the margin gets a delay cell of its own beside it.
# The cell is made directly in the database, since insert_buffer stops in
# legalisation here; the caller legalises it.
proc add_port_hold_delays {margin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    set bterm [$block findBTerm [get_full_name [get_property $path startpoint]]]
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$bterm eq "NULL" || $iterm eq "NULL" || [$bterm getNet] ne [$iterm getNet]} {
      continue
    }
    set delay [odb::dbInst_create $block $master port_hold_$count]
    set net [odb::dbNet_create $block port_hold_net_$count]
    [$delay findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$delay findITerm X] connect $net
    set box [$iterm getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    incr count
  }
  puts "delay cells at ports: $count"
  return $count
}
