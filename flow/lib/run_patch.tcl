source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source flow/lib/floorplan.tcl
source flow/lib/changes.tcl
source flow/$level/setup.tcl

set started [clock seconds]
file mkdir $build/reports
open_stage $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
hide_forwarded_clocks
set_flow_margins
read_extracted_parasitics [file rootname $::env(INPUT)]
report_misses start
set initial [cell_state]

scale_wire_capacitance 1.5
set_wire_rc -signal -layer Metal3
est::set_parasitics_src placement
set_routing_adjustments
global_route -start_incremental

# EDITS
# New cells are created at their loads, and the legaliser in route_changes
# moves them onto the nearest free sites while every other cell is locked.
set block [ord::get_db_block]

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc new_cell {master name x y} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "patch: cannot create $name ($master)"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "patch: cannot create net $name"
  }
  return $net
}

proc connect {cell pin net} {
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [[$cell getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# MACRO HOLD-OFF
# Two plain flops take the scan enable, so that they stay off the chains,
# and a NOR3 and a buffer give the hold-off's inverse to every macro. The
# flops join the clock leaf, reset branch and scan enable branch of the
# flop nearest the reference that shares its clock and reset and leaves
# room for two more loads under the fanout limit of 8.
proc net_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc hold_site {reference} {
  set flop [find_cell $reference]
  set roots [lmap pin {CLK RESET_B SCE} {net_root [pin_net $flop $pin]}]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm RESET_B] eq "NULL"} {
      continue
    }
    set fits 1
    foreach pin {CLK RESET_B SCE} root $roots {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [load_count $net] > 6 || [net_root $net] ne $root} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no flop near $reference with room on its clock, reset and scan enable nets"
  }
  return $best
}

proc add_macro_hold {reference} {
  set flop [hold_site $reference]
  set clock [pin_net $flop CLK]
  set reset [pin_net $flop RESET_B]
  set scan_enable [pin_net $flop SCE]
  lassign [$flop getLocation] x y

  set first_net [new_net {macro_hold_q\[0\]}]
  set second_net [new_net {macro_hold_q\[1\]}]
  set gate_net [new_net eco_macro_hold_gate]
  set hold_net [new_net eco_macro_hold_n]
  set first [new_cell sg13g2_dfrbpq_1 {macro_hold_q\[0\]_reg} $x $y]
  set second [new_cell sg13g2_dfrbpq_1 {macro_hold_q\[1\]_reg} $x $y]
  set gate [new_cell sg13g2_nor3_1 eco_macro_hold $x $y]
  set buffer [new_cell sg13g2_buf_8 eco_macro_hold_buffer $x $y]
  foreach {cell pin net} [list $first CLK $clock $first RESET_B $reset $first D $scan_enable $first Q $first_net \
      $second CLK $clock $second RESET_B $reset $second D $first_net $second Q $second_net \
      $gate A $scan_enable $gate B $first_net $gate C $second_net $gate Y $gate_net \
      $buffer A $gate_net $buffer X $hold_net] {
    connect $cell $pin $net
  }
  puts "macro hold-off beside [$flop getName], clock [$clock getName], reset [$reset getName], scan enable [$scan_enable getName]"
  return $hold_net
}

# Each macro enable pin is taken off its net and driven by an AND2 of that
# net and the hold-off's inverse, placed at the pin.
proc gate_enable {macro pin hold_net} {
  set inst [find_cell $macro]
  set iterm [$inst findITerm $pin]
  set net [pin_net $inst $pin]
  set tag [string map {. _ / _} $macro]_$pin
  set gated [new_net eco_hold_$tag]
  set box [$iterm getBBox]
  set gate [new_cell sg13g2_and2_1 eco_hold_$tag [$box xMin] [$box yMin]]
  $iterm disconnect
  connect $gate A $net
  connect $gate B $hold_net
  connect $gate X $gated
  $iterm connect $gated
  puts "gated $macro/$pin, was on [$net getName]"
}

# SRAM DIODES
# A diode beside each named pin, just outside the macro on the pin's side.
proc add_pin_diodes {macro pins prefix} {
  set inst [find_cell $macro]
  set macro_box [$inst getBBox]
  set offset [ord::microns_to_dbu 10.0]
  set count 0
  foreach pattern $pins {
    foreach iterm [$inst getITerms] {
      if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
        set y [expr {[$macro_box yMin] - $offset}]
      } else {
        set y [expr {[$macro_box yMax] + $offset}]
      }
      add_diode [$iterm getNet] [$box xMin] $y ${prefix}_$count
      incr count
    }
  }
  if {$count == 0} {
    error "patch: no pin of $macro matches $pins"
  }
  puts "diodes at $count pins of $macro"
}

# SPARE CELLS
# One group of spare gates at each point of a grid over the core, skipping
# points on macros. Each spare has its inputs on a tie cell of its own, and
# cells and nets are held dont_touch once their supplies are connected, so
# that a later fix can be made in metal alone.
set spare_objects {}
proc add_spare_cells {columns rows masters} {
  set core [$::block getCoreArea]
  set step_x [expr {([$core xMax] - [$core xMin]) / $columns}]
  set step_y [expr {([$core yMax] - [$core yMin]) / $rows}]
  set margin [ord::microns_to_dbu 20.0]
  set groups 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[$core xMin] + $step_x * $column + $step_x / 2}]
      set y [expr {[$core yMin] + $step_y * $row + $step_y / 2}]
      set clear 1
      foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && $x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
            $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
      set index 0
      foreach master $masters {
        set name spare_${groups}_$index
        set tie_net [new_net ${name}_low]
        set tie [new_cell sg13g2_tielo ${name}_tie $x $y]
        connect $tie L_LO $tie_net
        set cell [new_cell $master $name $x $y]
        foreach mterm [[$cell getMaster] getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            connect $cell [$mterm getName] $tie_net
          }
        }
        lappend ::spare_objects $tie $cell $tie_net
        incr index
      }
      incr groups
    }
  }
  puts "spare cells: $groups groups of [llength $masters] cells, each with a tie cell"
}

source flow/$level/patch.tcl
global_connect
foreach object $spare_objects {
  $object setDoNotTouch 1
}
report_changes patch $initial

# ROUTING
route_changes $initial patch
report_misses end
write_reports patch
record_stage patch
puts [format "patch stage took %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]
