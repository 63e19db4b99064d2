proc report_misses {label} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> found]} {
      set kind $found
    } elseif {$kind ne "" && [string match *VIOLATED* $line]} {
      dict incr counts $kind
    }
  }
  puts [format "%-12s setup wns %7.3f tns %8.2f (slow)  hold wns %7.3f (fast)  slew %d  capacitance %d  fanout %d" \
    $label [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
}

# Master, location and nets of every cell, to find what a step changed.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [lsort $nets]]
  }
  return $state
}

proc report_changes {label before} {
  set after [cell_state]
  set added 0
  set removed 0
  set resized 0
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $cell 0]} {
      incr resized
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  puts "$label: $added cells added, $removed removed, $resized resized"
}

# LEGALISATION AND ROUTING
# Only new and changed cells may move, so every other placed cell is locked
# around the legaliser and released after it. A cell that kept its master
# and place marks only the nets that it joined or left, so that a flop on a
# changed data net keeps its clock wire. The caller holds the incremental
# global route open.
proc route_changes {initial label} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $initial $name] &&
        [lindex [dict get $initial $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set final [cell_state]
  set touched {}
  dict for {name cell} $final {
    if {![dict exists $initial $name]} {
      lappend touched {*}[lindex $cell 2]
      continue
    }
    lassign [dict get $initial $name] master location nets
    if {$master ne [lindex $cell 0] || $location ne [lindex $cell 1]} {
      lappend touched {*}$nets {*}[lindex $cell 2]
      continue
    }
    foreach net [lindex $cell 2] {
      if {$net ni $nets} {
        lappend touched $net
      }
    }
    foreach net $nets {
      if {$net ni [lindex $cell 2]} {
        lappend touched $net
      }
    }
  }
  dict for {name cell} $initial {
    if {![dict exists $final $name]} {
      lappend touched {*}[lindex $cell 2]
    }
  }
  set rewired 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "$label: nets to reroute $rewired"
  global_route -end_incremental -congestion_report_file $::build/reports/grt_congestion_$label.rpt

  set route_options [list -output_drc $::build/reports/${label}_drc.rpt -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_options
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 10 {*}[antenna_repair_options]
    detailed_route {*}$route_options
  }
  check_antennas -report_file $::build/reports/${label}_antennas.txt

  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    write_db [file rootname $::env(OUTPUT)]_failed.odb
    error "detailed routing left $violations violations, see $::build/reports/${label}_drc.rpt"
  }
  write_db $::env(OUTPUT)

  # Extraction drops the router's patches, so the database is written first.
  write_extracted_parasitics [file rootname $::env(OUTPUT)]
  read_extracted_parasitics [file rootname $::env(OUTPUT)]
}
