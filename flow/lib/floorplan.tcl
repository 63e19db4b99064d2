set row_height 3.78
set site_width 0.48

proc snap {value grid} {
  return [format %.3f [expr {round($value / $grid) * $grid}]]
}

proc snap_up {value grid} {
  return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

# MACRO LOOKUP
# Hierarchical names depend on the wrappers, so a macro is found by the
# instance path it sits under and must match exactly once.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc place_found_macro {pattern x y orientation} {
  set inst [find_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] [[$inst getMaster] getName] at $x $y $orientation"
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# KEEP-OUTS
# Rows are cut around every macro, and a hard blockage over the same halo
# keeps global placement out as well, which does not read cut rows.
proc keep_out_around_macros {halo_x halo_y} {
  cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
  set core [[ord::get_db_block] getCoreArea]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set x0 [expr {max([$core xMin], [$box xMin] - [ord::microns_to_dbu $halo_x])}]
      set y0 [expr {max([$core yMin], [$box yMin] - [ord::microns_to_dbu $halo_y])}]
      set x1 [expr {min([$core xMax], [$box xMax] + [ord::microns_to_dbu $halo_x])}]
      set y1 [expr {min([$core yMax], [$box yMax] + [ord::microns_to_dbu $halo_y])}]
      create_blockage -region [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]
    }
  }
}

# PINS
proc ports_matching {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {[llength $matched] == 0} {
      error "port pattern $pattern matches no port"
    }
    lappend ports {*}[lsort -dictionary $matched]
  }
  return $ports
}

proc unplaced_ports {} {
  set left {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend left [$bterm getName]
    }
  }
  return $left
}

# ANTENNA DIODES
# A diode on the net at the point given, which the later legalisation moves
# onto a free site.
proc add_diode {net x y name} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# A diode for each named pin of a macro, the given distance out from the pin.
proc add_pin_diodes {macro pins prefix distance} {
  set inst [[ord::get_db_block] findInst $macro]
  if {$inst eq "NULL"} {
    error "no macro $macro"
  }
  set macro_box [$inst getBBox]
  set offset [ord::microns_to_dbu $distance]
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
    error "no pin of $macro matches $pins"
  }
  puts "diodes at $count pins of $macro"
}
