source flow/lib/setup.tcl
set corner $::env(CORNERS)
set supply [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]
read_db $::env(INPUT)
set block [ord::get_db_block]
set work [file rootname $::env(OUTPUT)]
set output [open $::env(OUTPUT) w]
puts $output "level $level corner $corner"

# WORKLOAD POWER
# The sign-off command's power run leaves each instance's power on the
# workload in power/instances.tsv. Its table names every instance of the
# layout, so the file must name exactly the database's instances. A missing
# row means a file cut short or one from another database, and fails. An
# antenna diode's row can be slightly negative, from its Liberty internal
# power, and is taken as it stands.
proc some {items} {
  set shown [join [lrange $items 0 2] ", "]
  return [expr {[llength $items] > 3 ? "$shown and [expr {[llength $items] - 3}] more" : $shown}]
}
set names {}
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}
set instances $::env(INSTANCES)
set workload {}
set faults {}
set problems {}
if {$instances eq "" || ![file readable $instances]} {
  lappend problems "no instances file at '$instances'"
} else {
  set channel [open $instances]
  set rows [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $rows 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    lappend problems "$instances has no instances table header"
  }
  set number 1
  foreach row [lrange $rows 1 end] {
    incr number
    set fields [split $row \t]
    lassign $fields name cell - - - watts
    if {[llength $fields] != 6 || ![string is double -strict $watts]} {
      dict lappend faults "unparsed lines" $number
    } elseif {![dict exists $names $name]} {
      dict lappend faults "instances that the database does not hold" $name
    } elseif {[[[dict get $names $name] getMaster] getName] ne $cell} {
      dict lappend faults "instances of another cell in the database" $name
    } elseif {[dict exists $workload $name]} {
      dict lappend faults "instances named twice" $name
    } else {
      dict set workload $name $watts
    }
  }
  foreach name [dict keys $names] {
    if {![dict exists $workload $name]} {
      dict lappend faults "database instances without a row" $name
    }
  }
}
dict for {fault items} $faults {
  lappend problems "$instances: $fault, [llength $items] ([some $items])"
}

# PARTITIONS
# A partition's model carries no power, so each copy draws the total that the
# partition's own analysis found on the same activity.
set partition_power {}
if {[llength $::env(BLOCKS)] > 0} {
  set channel [open $::env(PARTITION_FIGURES)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "power"} {
      set fields [lrange $line 1 end]
      dict set partition_power [dict get $fields activity] [dict get $fields total]
    }
  }
  close $channel
  if {![dict exists $partition_power default] || [dict get $partition_power default] <= 0.0} {
    error "no partition power in $::env(PARTITION_FIGURES)"
  }
  if {![dict exists $partition_power workload]} {
    lappend problems "$::env(PARTITION_FIGURES) has no workload power of the partition"
  }
}
proc is_partition {inst} {
  return [expr {[lsearch -exact $::env(BLOCKS) [[$inst getMaster] getName]] >= 0}]
}
proc is_pad {inst} {
  return [string match PAD* [[$inst getMaster] getType]]
}

# The pads' power is drawn from IOVDD and stays off the core grid.
set total 0.0
set pad_power 0.0
dict for {name watts} $workload {
  set inst [dict get $names $name]
  if {[is_pad $inst]} {
    set pad_power [expr {$pad_power + $watts}]
  } elseif {[is_partition $inst] && [dict exists $partition_power workload]} {
    set total [expr {$total + $watts + [dict get $partition_power workload]}]
  } else {
    set total [expr {$total + $watts}]
  }
}
if {[llength $problems] == 0 && $total <= 0.0} {
  lappend problems "$instances gives no power"
}
foreach problem $problems {
  puts $output [list workload_error $problem]
}
if {[llength $problems] == 0} {
  puts $output [list power activity workload total [format %.6g $total] pads [format %.6g $pad_power] \
    instances [dict size $workload] of [dict size $names] file $instances]
}

# SUPPLY SOURCES
# The partition is fed at its supply pins, which psm takes as its sources.
# At the chip, each net enters the core ring through the straps that join it
# to the pad ring, and a source sits on each strap where it meets its pad.
proc pad_sources {net_name file} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set top_layer ""
  set top_level 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        set top_layer [[$wire getTechLayer] getName]
        set top_level [[$wire getTechLayer] getRoutingLevel]
      }
    }
  }
  set channel [open $file w]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match PAD_* [[$inst getMaster] getType]] || [$inst findITerm [string tolower $net_name]] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $top_layer} {
          continue
        }
        set x0 [expr {max([$wire xMin], [$box xMin])}]
        set y0 [expr {max([$wire yMin], [$box yMin])}]
        set x1 [expr {min([$wire xMax], [$box xMax])}]
        set y1 [expr {min([$wire yMax], [$box yMax])}]
        if {$x1 <= $x0 || $y1 <= $y0} {
          continue
        }
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] \
          [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] [ord::dbu_to_microns [expr {min($x1 - $x0, $y1 - $y0)}]] \
          [expr {[$net getSigType] eq "GROUND" ? 0.0 : $::supply}]]
        incr count
      }
    }
  }
  close $channel
  return $count
}

# GRID RESISTANCE
# The flow's set_layer_rc leaves its signal-wire estimates in the database's
# layers, which would put ten times the kit's sheet resistance on Metal1 and a
# tenth of its cut resistance on the vias. The technology LEF's own values are
# set back before each solve.
set kit_resistance {}
set layer_name ""
set channel [open $platform/lef/sg13g2_tech.lef]
foreach line [split [read $channel] \n] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^END\s} $line]} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s+RESISTANCE\s+(?:RPERSQ\s+)?(\S+)\s*;} $line -> ohms]} {
    dict set kit_resistance $layer_name $ohms
  }
}
close $channel
if {[dict size $kit_resistance] == 0} {
  error "no layer resistance in $platform/lef/sg13g2_tech.lef"
}

# IR DROP
# The worst drop is read from the voltage of every instance terminal on the
# net, so the figure does not rest on the tool's summary lines. Fill cells
# share the rails of their neighbours and are not named, and pads draw
# nothing from the core grid.
proc grid_drop {activity scene} {
  set block [ord::get_db_block]
  dict for {layer_name ohms} $::kit_resistance {
    [[ord::get_db_tech] findLayer $layer_name] setResistance $ohms
  }
  set partition_names {}
  foreach inst [$block getInsts] {
    if {[is_partition $inst]} {
      lappend partition_names [$inst getName]
    }
  }
  foreach net_name {VDD VSS} {
    set ground [expr {$net_name eq "VSS"}]
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$ground ? 0.0 : $::supply}] {*}$scene
    set options {}
    if {$::env(PADS)} {
      set sources [pad_sources $net_name $::work.$net_name.sources]
      if {$sources == 0} {
        error "$net_name has no strap into the pad ring"
      }
      set options [list -vsrc $::work.$net_name.sources]
    } else {
      set sources 0
      foreach bpin [[$block findBTerm $net_name] getBPins] {
        incr sources [llength [$bpin getBoxes]]
      }
    }
    set voltages $::work.$net_name.$activity.voltage
    analyze_power_grid -net $net_name -voltage_file $voltages {*}$scene {*}$options

    set worst 0.0
    set worst_at ""
    set partitions {}
    set channel [open $voltages]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] inst terminal layer x y voltage
      set drop [expr {$ground ? $voltage : $::supply - $voltage}]
      if {$drop > $worst && ![regexp {^(CORE_SPACER|PAD|COVER)} [[[$block findInst $inst] getMaster] getType]]} {
        set worst $drop
        set worst_at $inst
      }
      if {[lsearch -exact $partition_names $inst] >= 0} {
        if {![dict exists $partitions $inst] || $drop > [dict get $partitions $inst]} {
          dict set partitions $inst $drop
        }
      }
    }
    close $channel
    puts $::output [format "ir %s activity %s supply %.3f drop %.6f percent %.4f at %s sources %d" $net_name $activity \
      $::supply $worst [expr {100.0 * $worst / $::supply}] $worst_at $sources]
    dict for {inst drop} $partitions {
      puts $::output [format "ir_partition %s %s activity %s drop %.6f percent %.4f" $net_name $inst $activity $drop \
        [expr {100.0 * $drop / $::supply}]]
    }
  }
}

# WORKLOAD GRID
# psm adds a power set on an instance to the power that the timer gives it,
# so the workload grid is solved before any Liberty is read, and each
# instance draws exactly its row of the file.
if {[llength $problems] == 0} {
  foreach inst [$block getInsts] {
    set watts [dict get $workload [string map {\\ {}} [$inst getName]]]
    if {[is_pad $inst]} {
      set watts 0.0
    } elseif {[is_partition $inst]} {
      set watts [expr {$watts + [dict get $partition_power workload]}]
      puts $output [list partition_power [$inst getName] activity workload total [format %.6g $watts]]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
  grid_drop workload {}
}

# DEFAULT ACTIVITY
# OpenSTA's default activity of 0.1 transitions per clock period on every
# input, propagated through the logic, draws far more than the workload. Its
# drop is printed beside the workload's as a bound and is not judged. In
# this pass psm takes each cell's power from the timer, so the pads' own
# power falls on the core grid as well. The SDC is read without the
# platform's set_layer_rc, because psm takes those wire estimates over the
# layers' resistances once they are set.
read_views 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)
report_power -digits 6 > $work.power.rpt
set groups {}
set channel [open $work.power.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
    dict set groups $group $total
  }
}
close $channel
if {![dict exists $groups Total] || ![dict exists $groups Pad]} {
  error "no power totals in $work.power.rpt"
}
puts $output "power activity default total [dict get $groups Total] pads [dict get $groups Pad]"

# Every instance is set again, to zero or to a partition's total, so that
# no workload figure is carried into this pass.
psm::clear_solvers
foreach inst [$block getInsts] {
  set watts 0.0
  if {[is_partition $inst]} {
    set watts [dict get $partition_power default]
    puts $output [list partition_power [$inst getName] activity default total [format %.6g $watts]]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner $corner
}
grid_drop default [list -corner $corner]

puts $output "end power"
close $output
