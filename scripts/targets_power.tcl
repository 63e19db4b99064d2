source flow/lib/setup.tcl
set corner $::env(CORNERS)
read_db $::env(INPUT)
read_views 0
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)
set block [ord::get_db_block]
set work [file rootname $::env(OUTPUT)]
set output [open $::env(OUTPUT) w]
puts $output "level $level corner $corner"

# POWER
# No workload activity is read, so OpenSTA's default activity applies: 0.1
# transitions per clock period on every input, propagated through the logic.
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
puts $output "power total [dict get $groups Total] pads [dict get $groups Pad] activity default"

# PADS AND PARTITIONS
# The pads' power is drawn from IOVDD and stays off the core grid. A
# partition's model carries no power, so each copy draws the total that the
# partition's own analysis found.
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0 -corner $corner
  }
}
set partition_power 0.0
if {[llength $::env(BLOCKS)] > 0} {
  set channel [open $::env(PARTITION_FIGURES)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "power"} {
      set partition_power [lindex $line 2]
    }
  }
  close $channel
  if {$partition_power <= 0.0} {
    error "no partition power in $::env(PARTITION_FIGURES)"
  }
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(BLOCKS) [[$inst getMaster] getName]] >= 0} {
      set_pdnsim_inst_power -inst [$inst getName] -power $partition_power -corner $corner
      puts $output "partition_power [$inst getName] $partition_power"
    }
  }
}

# SUPPLY SOURCES
# The partition is fed at its supply pins, which psm takes as its sources.
# At the chip, each net enters the core ring through the straps that join it
# to the pad ring, and a source sits on each strap where it meets its pad.
set supply [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]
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

# IR DROP
# The worst drop is read from the voltage of every instance terminal on the
# net, so the figure does not rest on the tool's summary lines. Fill cells
# share the rails of their neighbours and are not named, and pads draw
# nothing from the core grid.
set partition_names {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(BLOCKS) [[$inst getMaster] getName]] >= 0} {
    lappend partition_names [$inst getName]
  }
}
foreach net_name {VDD VSS} {
  set ground [expr {$net_name eq "VSS"}]
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$ground ? 0.0 : $supply}] -corner $corner
  set options {}
  if {$::env(PADS)} {
    set sources [pad_sources $net_name $work.$net_name.sources]
    if {$sources == 0} {
      error "$net_name has no strap into the pad ring"
    }
    set options [list -vsrc $work.$net_name.sources]
  } else {
    set sources 0
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      incr sources [llength [$bpin getBoxes]]
    }
  }
  analyze_power_grid -net $net_name -corner $corner -voltage_file $work.$net_name.voltage {*}$options

  set worst 0.0
  set worst_at ""
  set partitions {}
  set channel [open $work.$net_name.voltage]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$ground ? $voltage : $supply - $voltage}]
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
  puts $output [format "ir %s supply %.3f drop %.6f percent %.4f at %s sources %d" $net_name $supply $worst \
    [expr {100.0 * $worst / $supply}] $worst_at $sources]
  dict for {inst drop} $partitions {
    puts $output [format "ir_partition %s %s drop %.6f percent %.4f" $net_name $inst $drop [expr {100.0 * $drop / $supply}]]
  }
}

puts $output "end power"
close $output
