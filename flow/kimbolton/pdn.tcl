# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE RING AND GRID
# The ring takes the 25 um between the pads and the core and is fed by the
# eight core supply pairs. The north band has no pair of its own and draws
# through the TopMetal2 straps from the east and west pads. The two rings
# stand 5 um apart: beside a TopMetal2 line wider than 5 um, over a parallel
# run of more than 50 um, the kit asks for 5 um of space (TM2.bR), and the
# TopMetal1 rings keep the same pitch so that the corners line up. The ring
# then reaches 24 um out from the core, 2.08 um short of the pads in x and
# 3.76 um in y.
define_pdn_grid -name core -voltage_domains Core
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 -core_offsets 3.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.64 -spacing 4.56 -pitch 50.40 -offset 10.08 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -spacing 4.00 -pitch 50.40 -offset 10.08 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
define_pdn_grid -name sram -macro -grid_over_boundary \
  -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -spacing 2.20 -pitch 8.00 -offset 2.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITIONS
# The partitions bring their supply up as TopMetal1 pins. The chip's TopMetal2
# straps pass over them and only the vias between the two are added here.
define_pdn_grid -name partition -macro -cells lane_pair
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# SOUTH PAD STRAPS
# pdngen joins the core ring to the pad ring's supply rails on the west and
# east sides only, so the four core supply pairs on the south side would
# feed the core through the pad ring alone. Each of them gets a strap of its
# own into the ring. The pad ring carries vdd on TopMetal1 and TopMetal2 at
# 140 to 158 um into the pad and vss on TopMetal1 at 160 to 178 um, with
# TopMetal2 free above 156.5 um. A VDD strap therefore runs on TopMetal2 into
# the outer ring, and a VSS strap on TopMetal1, across the outer ring, into
# the inner ring with TopVia2 cuts, between the core's straps, whose own
# cuts would stand too close. Each strap stays under the 30 um above which
# the top metals need slits.
proc long_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc ring_segment {net} {
  set best ""
  foreach box [long_boxes $net TopMetal2] {
    if {[$box getDX] < 1000000} {
      continue
    }
    if {$best eq "" || [$box yMin] < [$best yMin]} {
      set best $box
    }
  }
  return $best
}

proc ring_via {net} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        set via [$box getBlockVia]
        if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
          return $via
        }
      }
    }
  }
  error "no TopVia2 of pdngen found on [$net getName]"
}

proc free_spans {x0 x1 blocked margin} {
  set spans [list [list $x0 $x1]]
  foreach box $blocked {
    set next {}
    foreach span $spans {
      lassign $span a b
      set c [expr {[$box xMin] - $margin}]
      set d [expr {[$box xMax] + $margin}]
      if {$d <= $a || $c >= $b} {
        lappend next $span
        continue
      }
      if {$c > $a} {
        lappend next [list $a $c]
      }
      if {$d < $b} {
        lappend next [list $d $b]
      }
    }
    set spans $next
  }
  return $spans
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_ring [ring_segment $vdd]
set vss_ring [ring_segment $vss]
set via [ring_via $vss]
set via_box [$via getBBox]
set via_width [$via_box getDX]
set micron [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set strap_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set box [$inst getBBox]
  if {[edge_side $box [$block getDieArea]] ne "bottom"} {
    continue
  }
  set x0 [$box xMin]
  set y0 [$box yMin]
  if {$master eq "sg13g2_IOPadVdd"} {
    set swire [odb::dbSWire_create $vdd ROUTED]
    foreach {left right} {7.5 35.5 44.5 72.5} {
      odb::dbSBox_create $swire [$tech findLayer TopMetal2] \
        [expr {$x0 + round($left * $micron)}] [expr {$y0 + round(141.5 * $micron)}] \
        [expr {$x0 + round($right * $micron)}] [$vdd_ring yMax] STRIPE
    }
  } else {
    set bottom [expr {$y0 + round(160.0 * $micron)}]
    set blocked {}
    foreach strap [concat [long_boxes $vdd TopMetal1] [long_boxes $vss TopMetal1]] {
      if {[$strap yMax] > $bottom && [$strap yMin] < [$vss_ring yMax] && [$strap getDX] < 20000} {
        lappend blocked $strap
      }
    }
    set widest {}
    foreach span [free_spans [expr {$x0 + round(5 * $micron)}] [expr {$x0 + round(75 * $micron)}] $blocked \
        [expr {round(2 * $micron)}]] {
      if {$widest eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $widest 1] - [lindex $widest 0]} {
        set widest $span
      }
    }
    lassign $widest left right
    set right [expr {min($right, $left + round(28 * $micron))}]
    set count [expr {($right - $left) / ($via_width + round(2 * $micron))}]
    if {$count < 2} {
      error "no room for a VSS strap at [$inst getName]"
    }
    set swire [odb::dbSWire_create $vss ROUTED]
    odb::dbSBox_create $swire [$tech findLayer TopMetal1] $left $bottom $right [$vss_ring yMax] STRIPE

    # Via centres are rounded down to the manufacturing grid. The cuts sit at
    # whole-grid offsets from the centre, so they land on the grid as well.
    set pitch [expr {($right - $left) / $count}]
    set centre_y [expr {([$vss_ring yMin] + [$vss_ring yMax]) / 2 / $grid * $grid}]
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {($left + $pitch / 2 + $index * $pitch) / $grid * $grid}]
      odb::dbSBox_create $swire $via $x $centre_y STRIPE
    }
  }
  incr strap_count
}
puts "south pad straps $strap_count"
