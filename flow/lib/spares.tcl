# SPARE CELLS
# Groups of spare gates and one spare flop each, so that a later fix can be
# made in metal alone and can add state. Each group stands on a row at a
# point of a grid over the core, or beside an SRAM's pin edge, and is placed
# FIRM before global placement. The gates' inputs sit on a tie cell of their
# own and are dont_touch once their supplies are connected. The flop is an ordinary flop with D tied
# low and its reset tied inactive, so that the scan swap, the stitching and
# the clock tree take it like any other. Its tie cells are dont_touch with
# the gates, and the flop itself only in the final stage (hold_spare_flops),
# after the routed repairs.
set spare_gates {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_mux2_1}
set spare_flop sg13g2_dfrbpq_1

proc spare_new_cell {master name x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "spares: cannot create $name ($master)"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

proc spare_tie {master pin name x y} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  set tie [spare_new_cell $master ${name}_tie $x $y]
  [$tie findITerm $pin] connect $net
  return [list $tie $net]
}

# A point is free when no macro, pad or blockage lies within the margin.
proc spare_point_free {x y margin} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match PAD* [[$inst getMaster] getType]]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 0
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 0
    }
  }
  return 1
}

# The row segment that holds the point, since the rows are cut around every
# keep-out.
proc spare_row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

proc add_spare_group {name x y clock_net} {
  set row [spare_row_at $x $y]
  if {$row eq "NULL"} {
    error "spares: no row at group $name"
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set y [$box yMin]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  set orient [$row getOrient]
  set cells {}

  lassign [spare_tie sg13g2_tielo L_LO ${name}_low $x $y] tie tie_net
  lappend cells $tie
  lappend ::spare_held $tie $tie_net
  foreach master $::spare_gates {
    set cell [spare_new_cell $master ${name}_[regsub {^sg13g2_} $master {}] $x $y]
    foreach mterm [[$cell getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$cell findITerm [$mterm getName]] connect $tie_net
      }
    }
    lappend cells $cell
    lappend ::spare_held $cell
  }

  lassign [spare_tie sg13g2_tielo L_LO ${name}_flop_low $x $y] low_tie low_net
  lassign [spare_tie sg13g2_tiehi L_HI ${name}_flop_high $x $y] high_tie high_net
  lappend ::spare_held $low_tie $low_net $high_tie $high_net
  set flop [spare_new_cell $::spare_flop ${name}_flop $x $y]
  [$flop findITerm D] connect $low_net
  [$flop findITerm RESET_B] connect $high_net
  [$flop findITerm CLK] connect $clock_net
  lappend cells $low_tie $high_tie $flop

  # Side by side on the row, from the snapped point, or ending at the row's
  # end where the row is cut short by a keep-out.
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  if {$x + $width > [$box xMax]} {
    set x [expr {[$box xMax] - $width}]
  }
  if {$x < [$box xMin]} {
    error "spares: group $name does not fit its row"
  }
  foreach cell $cells {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    incr x [[$cell getMaster] getWidth]
  }
}

proc add_spare_cells {columns rows clock_net} {
  set block [ord::get_db_block]
  set ::spare_held {}
  set core [$block getCoreArea]
  set step_x [expr {([$core xMax] - [$core xMin]) / $columns}]
  set step_y [expr {([$core yMax] - [$core yMin]) / $rows}]
  set margin [ord::microns_to_dbu 20.0]
  set groups 0

  # GRID OVER THE LOGIC
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[$core xMin] + $step_x * $column + $step_x / 2}]
      set y [expr {[$core yMin] + $step_y * $row + $step_y / 2}]
      if {![spare_point_free $x $y $margin] || [spare_row_at $x $y] eq "NULL"} {
        continue
      }
      add_spare_group spare_${groups} $x $y $clock_net
      puts "spare group spare_$groups grid [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
      incr groups
    }
  }

  # SRAM PIN EDGES
  # One group in the middle of each SRAM's pin edge, on the first free row
  # 20 um or more past its keep-out, which leaves the rows next to the edge
  # to the wires that leave the pins. An edge along a routing channel gets
  # none, since past the channel lie the port logic and the busiest wiring.
  set probe [ord::microns_to_dbu [expr {$::macro_halo_y + 2.0}]]
  set offset [ord::microns_to_dbu [expr {$::macro_halo_y + 20.0}]]
  set row_step [ord::microns_to_dbu $::row_height]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set pin_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set pin_box [$iterm getBBox]
        incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        incr pins
      }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$pin_y / $pins < ([$box yMin] + [$box yMax]) / 2} {
      set edge [$box yMin]
      set direction -1
    } else {
      set edge [$box yMax]
      set direction 1
    }
    if {![spare_point_free $x [expr {$edge + $direction * $probe}] 0]} {
      puts "spare group left out at the pin edge of [$inst getName], along a routing channel"
      continue
    }
    set y [expr {$edge + $direction * $offset}]
    for {set step 0} {$step < 2 && (![spare_point_free $x $y 0] || [spare_row_at $x $y] eq "NULL")} {incr step} {
      incr y [expr {$direction * $row_step}]
    }
    if {![spare_point_free $x $y 0] || [spare_row_at $x $y] eq "NULL"} {
      error "spares: no free row at the pin edge of [$inst getName]"
    }
    add_spare_group spare_${groups} $x $y $clock_net
    puts "spare group spare_$groups at the pin edge of [$inst getName]"
    incr groups
  }

  puts "spare cells: $groups groups of [llength $::spare_gates] gates and one flop"
  return $groups
}

# Global connection skips dont_touch cells, so the gates and ties are held
# once the grid has connected their supplies.
proc hold_spare_gates {} {
  foreach object $::spare_held {
    $object setDoNotTouch 1
  }
}

# The spare flops are held last.
proc hold_spare_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no spare flop found"
  }
  puts "spare flops held: $count"
}

# LOCAL CLOCKS
# The spare flops stand on a grid over the whole core, and on the root clock
# net they drew the register tree out to every grid point, which took its
# latency up by 0.2 ns against the SRAM clocks in a trial of release 2.0.
# Where a level allows it, each spare takes the clock net of the flop
# nearest to it after global placement, gated or not, and joins that leaf.
proc clock_spares_locally {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {[string match spare_* [$inst getName]] || $clock eq "NULL" || [$clock getNet] eq "NULL"
        || [$inst findITerm Q] eq "NULL"} {
      continue
    }
    lappend flops [list {*}[inst_centre $inst] [$clock getNet] [$inst getName]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_flop [$inst getName]]} {
      continue
    }
    lassign [inst_centre $inst] x y
    set best ""
    set best_distance 0
    foreach flop $flops {
      lassign $flop flop_x flop_y net name
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spares: no flop to lend [$inst getName] a clock"
    }
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [lindex $best 2]
    puts "[$inst getName] clocked with [lindex $best 3] on [[lindex $best 2] getName]"
  }
}
