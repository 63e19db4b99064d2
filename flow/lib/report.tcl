proc design_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set content_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      # A hardened block counts with the cells and SRAMs inside it, which
      # its timing model gives as its area.
      if {[lsearch -exact $::env(BLOCKS) [$master getName]] >= 0} {
        set area [get_property [lindex [get_lib_cells [$master getName]] 0] area]
      }
      set content_area [expr {$content_area + $area}]
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  return [dict create core_area $core_area cell_area $cell_area macro_area $macro_area cells $cells \
    utilisation [expr {100.0 * ($cell_area + $content_area) / $core_area}] \
    density [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}

# One line a stage in build/flow_runs.txt. Hold is read at the fast corner,
# setup at the slow one, both with the parasitics estimated by the caller.
proc record_stage {stage {overflow -}} {
  set figures [design_figures]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set line [format "%-10s %-13s %-6s wns %7.3f tns %9.2f hold %7.3f overflow %-6s cells %6d area %9.0f util %5.1f density %5.1f" \
    $::level $stage $::env(RTL_TAG) $setup_wns $setup_tns $hold_wns $overflow \
    [dict get $figures cells] [dict get $figures cell_area] \
    [dict get $figures utilisation] [dict get $figures density]]
  puts $line
  set channel [open [file dirname $::build]/flow_runs.txt a]
  puts $channel $line
  close $channel
}

proc write_reports {stage} {
  set folder $::build/reports
  file mkdir $folder
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $folder/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
    > $folder/${stage}_hold.txt
  report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 3 > $folder/${stage}_endpoints.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${stage}_electrical.txt
  report_design_area > $folder/${stage}_area.txt
  if {[info exists ::flow_margins]} {
    report_flow_margins $stage
  }
}

# FLOORPLAN SUMMARY
# A plain text account of the database that scripts/floorplan_check.tcl holds
# to the floorplan targets outside any tool session.
proc box_microns {box} {
  return [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc edge_side {box die} {
  set distances [list \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}] \
    left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}]]
  set side bottom
  set best [dict get $distances bottom]
  foreach {name distance} $distances {
    if {$distance < $best} {
      set side $name
      set best $distance
    }
  }
  return $side
}

# A chain is followed from its scan input through SCD pins, and through any
# buffers that repair put between one flop and the next.
proc next_scan_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          return $inst
        }
        if {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $further
  }
  return "NULL"
}

proc chain_length {scan_in} {
  set net [port_net $scan_in]
  set length 0
  set seen {}
  while {$net ne "NULL"} {
    set flop [next_scan_flop $net]
    if {$flop eq "NULL" || $flop in $seen} {
      break
    }
    lappend seen $flop
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  return $length
}

proc write_floorplan_summary {stage} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set channel [open $::build/floorplan_summary_$stage.txt w]
  set figures [design_figures]
  puts $channel "level $::level"
  puts $channel "stage $stage"
  puts $channel "die [box_microns $die]"
  puts $channel "core [box_microns [$block getCoreArea]]"
  foreach key {cells cell_area macro_area utilisation density} {
    puts $channel [format "%s %.2f" $key [dict get $figures $key]]
  }
  puts $channel "halo $::macro_halo_x $::macro_halo_y"
  set tech [$block getTech]
  puts $channel "signal_layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    puts $channel "tracks $layer [ord::dbu_to_microns $x_step] [ord::dbu_to_microns $y_step]"
  }

  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      puts $channel "macro [$inst getName] [$master getName] [$inst getOrient] [box_microns [$inst getBBox]]"
    } elseif {[string match sg13g2_IOPad* [$master getName]] || [$master getName] eq "sg13g2_Corner"} {
      puts $channel "pad [$inst getName] [$master getName] [edge_side [$inst getBBox] $die] [box_microns [$inst getBBox]]"
    }
  }

  # A cell counts against a keep-out by its centre, since global placement
  # leaves cells overlapping by up to half their width until legalisation.
  set halo_x [ord::microns_to_dbu $::macro_halo_x]
  set halo_y [ord::microns_to_dbu $::macro_halo_y]
  set intruders 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    lassign [inst_centre $inst] x y
    foreach macro $macros {
      set keepout [$macro getBBox]
      if {$x > [$keepout xMin] - $halo_x && $x < [$keepout xMax] + $halo_x &&
          $y > [$keepout yMin] - $halo_y && $y < [$keepout yMax] + $halo_y} {
        incr intruders
      }
    }
  }
  puts $channel "keepout_cells $intruders"

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      puts $channel "pin [$bterm getName] unplaced"
    } else {
      puts $channel "pin [$bterm getName] [edge_side $box $die]"
    }
  }

  # Chains exist from global placement on.
  if {$stage eq "floorplan"} {
    close $channel
    return
  }
  set k 0
  foreach chain $::scan_chains {
    puts $channel "scan_chain $k [chain_length [lindex $chain 0]]"
    incr k
  }
  close $channel
}
