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

# HOLD FROM INPUT PINS IN A TEST MODE
# Repair adds nothing on a net that a pad drives, and a test mode may time
# every pin against its clock with no minimum delay. Each endpoint that an
# input pin reaches with too little hold slack there gets delay cells in
# front of its own pin, one per round, so that the pin's other loads keep
# their timing. An endpoint gets no more cells than its setup slack in
# operation pays for, at 0.8 ns a cell at the slow corner. The design must
# be globally routed.
proc read_test_mode {sdc exceptions} {
  foreach port $exceptions {
    unset_path_exceptions -hold -from [get_ports $port]
  }

  # The test mode leaves scan_en free, so the operating case values go first.
  unset_case_analysis [get_ports $::input_hold_test_pins]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Reading the operating constraints over the test mode's would keep its pin
# delays against clk and its case analysis, so those go first.
proc read_operating_mode {sdc test_pins} {
  unset_input_delay -clock [get_clocks clk] [all_inputs]
  unset_input_delay [all_inputs]
  unset_output_delay -clock [get_clocks clk] [all_outputs]
  unset_output_delay [all_outputs]
  unset_case_analysis [get_ports $test_pins]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  hide_forwarded_clocks
  if {[info exists ::flow_margins]} {
    set_flow_margins
  }
}

proc pin_by_name {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Data and scan inputs of flops, and their asynchronous resets, whose
# removal scan test times from rst_n through the synchronizers' bypass. On a
# trial of release 2.3 the core reset synchronizer's removal read -0.12 ns
# at the fast corner in scan mode after the routed repair, which passed it by
# while only D and SCD pins counted.
proc input_hold_endpoints {margin {from_ports 1}} {
  set block [ord::get_db_block]
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from_port [expr {[$start is_top_level_port] && [$block findBTerm [get_full_name $start]] ne "NULL"}]
    if {($from_port || !$from_ports) && [regsub {.*/} [get_full_name $end] {}] in {D SCD RESET_B}} {
      lappend pins [get_full_name $end]
    }
  }
  return $pins
}

# Cells that each endpoint's setup slack pays for, keeping the reserve.
proc input_hold_budget {endpoints reserve cell_delay} {
  set budget [dict create]
  foreach name $endpoints {
    set slack [get_property [pin_by_name $name] slack_max]
    if {![string is double -strict $slack] || $slack > 8.0} {
      set slack 8.0
    }
    dict set budget $name [expr {int(floor(($slack - $reserve) / $cell_delay))}]
  }
  return $budget
}

# On a routed database (routed 1) the caller holds the incremental global
# route open and the new nets keep no estimate until it ends.
proc add_input_hold_delays {budget margin rounds {from_ports 1} {routed 0} {prefix input_hold}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set count 0
  set limited {}
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    if {!$routed} {
      global_route -start_incremental
    }
    foreach name [input_hold_endpoints $margin $from_ports] {
      if {![dict exists $budget $name] || [dict get $budget $name] < 1} {
        lappend limited $name
        continue
      }
      dict incr budget $name -1
      set iterm [sta::sta_to_db_pin [pin_by_name $name]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        puts "hold delay: no database pin for $name"
        lappend limited $name
        continue
      }
      set delay [odb::dbInst_create $block $master ${prefix}_$count]
      set net [odb::dbNet_create $block ${prefix}_net_$count]
      [$delay findITerm A] connect [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      [$delay findITerm X] connect $net
      set box [$iterm getBBox]
      $delay setLocation [$box xMin] [$box yMin]
      $delay setPlacementStatus PLACED
      incr count
      incr added
    }
    if {!$routed} {
      global_route -end_incremental
    }
    if {$added == 0} {
      break
    }
    if {!$routed} {
      estimate_parasitics -global_routing
    }
  }
  puts "delay cells for input hold: $count in $round rounds"
  foreach name [lsort -unique $limited] {
    puts "input hold left to its setup slack in operation: $name"
  }
  return $count
}

# HOLD AT THE SCAN ENABLE
# In scan test the tester may move scan_en 0 ns after clk, and the pin's
# buffer tree reaches the scan enables before the clock tree reaches their
# flops. A delay cell at each of those pins would take thousands, so the
# tree is delayed at its root: each round puts one delay cell between the
# pin's driver and the tree, until the paths from the pin keep the margin
# at the fast corner. The rounds are the only bound on setup, which scan
# test leaves over 20 ns of on these paths. The flow margins' maximum
# delays from clk count the pin's paths into the partitions in these
# sessions, so setup is not read here. The test mode's constraints must be
# loaded, and the caller legalises the cells.
proc scan_enable_hold_slack {} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -corner fast]
  if {[llength $paths] == 0} {
    error "scan enable: no timed path from scan_en"
  }
  return [get_property [lindex $paths 0] slack]
}

proc add_scan_enable_delays {margin rounds {routed 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set split [string last / $::scan_enable_port]
  if {$split < 0} {
    set driver [$block findBTerm $::scan_enable_port]
  } else {
    set inst [$block findInst [string range $::scan_enable_port 0 [expr {$split - 1}]]]
    set driver [$inst findITerm [string range $::scan_enable_port [expr {$split + 1}] end]]
  }
  set box [$driver getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 20000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 20000)}]
  set count [llength [get_cells -quiet scan_enable_delay_*]]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set hold [scan_enable_hold_slack]
    puts [format "scan enable: hold %.3f ns at the fast corner" $hold]
    if {$hold >= $margin} {
      break
    }

    # The driver moves to a new net, so the tree keeps its net and wires.
    if {!$routed} {
      global_route -start_incremental
    }
    set tree [$driver getNet]
    set net [odb::dbNet_create $block scan_enable_delay_net_$count]
    $driver disconnect
    $driver connect $net
    set delay [odb::dbInst_create $block $master scan_enable_delay_$count]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $tree
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    incr count
    incr added
    if {!$routed} {
      global_route -end_incremental
      estimate_parasitics -global_routing
    }
  }
  set hold [scan_enable_hold_slack]
  if {$hold < $margin} {
    puts [format "scan enable: hold %.3f ns left under the margin %.2f ns" $hold $margin]
  }
  puts "scan enable delay cells: $added added, $count in all"
  return $added
}
