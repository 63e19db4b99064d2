# PADS AND THEIR CELLS
proc pad_on_port {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# The cell that drives an output pad and, when that is a buffer or a mux,
# the flop behind it.
proc output_cells {port} {
  set cells [list [net_driver [[[pad_on_port $port] findITerm c2p] getNet]]]
  if {[[lindex $cells 0] findITerm CLK] ne "NULL"} {
    return $cells
  }
  foreach iterm [[lindex $cells 0] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [net_driver [$iterm getNet]]
      if {[$source findITerm CLK] ne "NULL"} {
        return [lappend cells $source]
      }
    }
  }
  error "output $port is not launched by a flop"
}

# OUTPUT LOAD DIODES
# A diode beside each gate that a partition output drives. The stricter
# reading of the kit's antenna deck found gates on these nets at ratios up to
# 441 in run full-7, which had none, and it counts the partition's driver
# diffusion less than the router does. OUTPUT_LOAD_DIODES=0
# leaves them out, which gives the chip another placement. Timing repair
# puts new gates on these nets, and in run full-13 a hold cell that it added
# on sci_words[54] read 503.6 on Metal2, so the step runs again after repair
# and in each routed repair round (level_edits_after_repair), and a gate
# that has its diode keeps it.
proc add_output_load_diodes {} {
  if {!([info exists ::env(OUTPUT_LOAD_DIODES)] && $::env(OUTPUT_LOAD_DIODES))} {
    return
  }
  set block [ord::get_db_block]
  set count 0
  set first [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] output_load_diode_*]]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(BLOCKS) [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal] || [[$load getInst] isBlock] ||
            [[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          continue
        }
        if {[has_near_diode $net $load]} {
          continue
        }
        set box [$load getBBox]
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] \
          output_load_diode_[expr {$first + $count}]]
        [$diode findITerm A] connect $net
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        incr count
      }
    }
  }
  puts "partition output load diodes $count"
  return $count
}

# A diode on the net within 10 um of the load pin.
proc has_near_diode {net load} {
  set box [$load getBBox]
  set reach [ord::microns_to_dbu 10.0]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[[$cell getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    set diode [$cell getBBox]
    if {abs([$diode xMin] - [$box xMin]) + abs([$diode yMin] - [$box yMin]) <= $reach} {
      return 1
    }
  }
  return 0
}

proc level_edits_after_repair {} {
  add_output_load_diodes
}

# READ REQUEST DELAY
# The interface specification's read window (Read window) holds while the
# SPI read request reaches the synchronizer's first flop no later than clk
# does, and less than 1 ns before it, each counted from its own pin edge
# (make read-window measures it on the final database). The request flop
# stands beside the synchronizer, while clk comes through the whole tree,
# and in run full-20 the request led by 0.80 to 1.35 ns at the slow corner
# and 0.42 to 0.65 ns at the fast one. Delay cells between the request flop
# and the first flop hold the request back. Each round adds one cell of the
# size that brings the middle of the slow corner's leads nearest its target,
# with no corner's shortest lead under the lower bound, and the rounds end
# once the middle is within 0.05 ns of the target or no cell brings it
# nearer. Both clocks rise at 0 at their pins, so the arrivals are the
# leads' terms. The operating constraints must be loaded.
proc read_request_cell {name} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    error "read request: [llength $cells] cells match $name"
  }
  return $cells
}

proc read_request_pin {cell name} {
  set pins [get_pins -of_objects $cell -filter "lib_pin_name==$name"]
  if {[llength $pins] != 1} {
    error "read request: no pin $name on [get_full_name $cell]"
  }
  return $pins
}

# The arrival of clk at the first flop: the launch clock of its path to the
# second flop, read from the report since a path gives no clock pin point.
proc read_request_clock {first corner delay} {
  set name [get_full_name $first]
  sta::redirect_string_begin
  report_checks -through [read_request_pin $first Q] -corner $corner -path_delay $delay \
    -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)/CLK\s} $line -> increment arrival pin] &&
        $pin eq $name} {
      return $arrival
    }
  }
  error "read request: no clk arrival at $name/CLK in the $corner $delay report"
}

# The request's arrival at the first flop's D, either edge.
proc read_request_arrival {toggle first corner delay} {
  set values {}
  foreach edge {-rise_to -fall_to} {
    foreach path [find_timing_paths -from [read_request_pin $toggle CLK] $edge [read_request_pin $first D] \
        -corner $corner -path_delay $delay -unconstrained] {
      lappend values [get_property [lindex [get_property $path points] end] arrival]
    }
  }
  if {[llength $values] == 0} {
    error "read request: no $corner $delay path from [get_full_name $toggle] to [get_full_name $first]/D"
  }
  return [expr {$delay eq "min" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}

# The shortest and longest lead at each corner loaded.
proc read_request_leads {toggle first} {
  set leads {}
  foreach corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}] {
    set shortest [expr {[read_request_clock $first $corner min] - [read_request_arrival $toggle $first $corner max]}]
    set longest [expr {[read_request_clock $first $corner max] - [read_request_arrival $toggle $first $corner min]}]
    puts [format "read request: %s lead %.3f to %.3f ns" $corner $shortest $longest]
    dict set leads $corner [list $shortest $longest]
  }
  return $leads
}

proc read_request_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "read request: no cell $name"
  }
  return $master
}

proc read_request_feasible {leads lower} {
  dict for {corner range} $leads {
    if {[lindex $range 0] < $lower} {
      return 0
    }
  }
  return 1
}

proc read_request_offset {leads middle} {
  set range [dict get $leads slow]
  return [expr {abs(([lindex $range 0] + [lindex $range 1]) / 2.0 - $middle)}]
}

proc add_read_request_delays {lower middle rounds} {
  set block [ord::get_db_block]
  set toggle [read_request_cell u_spi_port.read_toggle_reg]
  set first [read_request_cell {u_spi_port.u_sync_request.stage\[0\]_reg}]
  set d_iterm [sta::sta_to_db_pin [read_request_pin $first D]]
  if {$d_iterm eq "NULL" || $d_iterm eq ""} {
    error "read request: no database pin for [get_full_name $first]/D"
  }
  set masters {}
  foreach name {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
    lappend masters [read_request_master $name]
  }
  set count [llength [get_cells -quiet read_request_delay_*]]
  set added 0
  set leads [read_request_leads $toggle $first]
  for {set round 0} {$round < $rounds} {incr round} {
    set offset [read_request_offset $leads $middle]
    if {$offset <= 0.05} {
      break
    }

    # The new cell drives the first flop's D alone, so the request flop keeps
    # its net and its other loads.
    global_route -start_incremental
    set request [$d_iterm getNet]
    set net [odb::dbNet_create $block read_request_delay_net_$count]
    $d_iterm disconnect
    $d_iterm connect $net
    set delay [odb::dbInst_create $block [lindex $masters 0] read_request_delay_$count]
    [$delay findITerm A] connect $request
    [$delay findITerm X] connect $net
    set box [$d_iterm getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    global_route -end_incremental
    estimate_parasitics -global_routing

    set best ""
    set best_offset $offset
    # A new master drops the estimated wires of its nets, so they are
    # estimated again for each trial.
    foreach master $masters {
      $delay swapMaster $master
      estimate_parasitics -global_routing
      set trial [read_request_leads $toggle $first]
      if {[read_request_feasible $trial $lower] && [read_request_offset $trial $middle] < $best_offset} {
        set best $master
        set best_offset [read_request_offset $trial $middle]
      }
    }
    if {$best eq ""} {
      puts "read request: no cell brings the slow corner's leads nearer [format %.2f $middle] ns"
      global_route -start_incremental
      $d_iterm disconnect
      $d_iterm connect $request
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      global_route -end_incremental
      estimate_parasitics -global_routing
      set leads [read_request_leads $toggle $first]
      break
    }
    $delay swapMaster $best
    estimate_parasitics -global_routing
    puts "read request: read_request_delay_$count is [$best getName]"
    set leads [read_request_leads $toggle $first]
    incr count
    incr added
  }
  puts [format "read request delay cells: %d added, %d in all, slow lead %.3f to %.3f ns" $added $count \
    {*}[dict get $leads slow]]
  return $added
}

proc level_edits_after_timing {} {
  add_read_request_delays {*}$::read_request_window 3
}

# ROUTED TRIM
# The wires of the clock tree and of the request moved the slow leads 0.25
# to 0.30 ns later between global routing and the final database in a trial
# of release 2.3, so the setup stage's cells are sized again on the routed,
# extracted chip (the fix stage). A new master keeps its nets' extracted
# wires, so each trial reads the lead as the final check would. One cell at
# a time takes the master, of dlygate4sd3_1, dlygate4sd2_1, dlygate4sd1_1
# and buf_1, that brings the middle of the slow leads nearest the target
# with every corner's leads inside the bounds, in two passes over the cells.
# The routing of the changed cells is left to the stage.
proc trim_read_request_delays {lower middle upper} {
  set toggle [read_request_cell u_spi_port.read_toggle_reg]
  set first [read_request_cell {u_spi_port.u_sync_request.stage\[0\]_reg}]
  set masters [lmap name {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
    read_request_master $name
  }]
  set cells {}
  foreach name [lsort [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]] {
    if {[string match read_request_delay_* $name]} {
      lappend cells [[ord::get_db_block] findInst $name]
    }
  }
  set leads [read_request_leads $toggle $first]
  puts [format "read request trim: %d cells, slow lead %.3f to %.3f ns" [llength $cells] {*}[dict get $leads slow]]
  if {[llength $cells] == 0} {
    return
  }
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach cell $cells {
      set best [$cell getMaster]
      set best_score [read_request_score $leads $lower $middle $upper]
      foreach master $masters {
        if {$master eq [$cell getMaster]} {
          continue
        }
        set kept [$cell getMaster]
        $cell swapMaster $master
        set trial [read_request_leads $toggle $first]
        set score [read_request_score $trial $lower $middle $upper]
        if {$score < $best_score} {
          set best $master
          set best_score $score
        }
        $cell swapMaster $kept
      }
      if {$best ne [$cell getMaster]} {
        puts "read request trim: [$cell getName] becomes [$best getName]"
        $cell swapMaster $best
      }
      set leads [read_request_leads $toggle $first]
    }
  }
  dict for {corner range} $leads {
    puts [format "read request trim: %s lead %.3f to %.3f ns" $corner {*}$range]
  }
}

# The middle's distance from the target, and 10 ns more for each bound that
# a corner's leads cross, so that any master inside the bounds comes first.
proc read_request_score {leads lower middle upper} {
  set score [read_request_offset $leads $middle]
  dict for {corner range} $leads {
    if {[lindex $range 0] < $lower} {
      set score [expr {$score + 10.0 + $lower - [lindex $range 0]}]
    }
    if {[lindex $range 1] > $upper} {
      set score [expr {$score + 10.0 + [lindex $range 1] - $upper}]
    }
  }
  return $score
}

proc level_routed_edits {} {
  trim_read_request_delays {*}$::read_request_trim
}
