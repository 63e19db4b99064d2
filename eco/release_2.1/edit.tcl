source flow/lib/setup.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]

# QUERIES
# The database keeps bus bits with escaped brackets.
proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ECO: net [$net getName] has no driver"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort $nets]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "ECO: [$inst getName] has no output"
}

# The one gate of a master whose inputs are exactly the nets given.
proc gate_on {master nets} {
  set found {}
  set nets [lsort [lmap name $nets {[net_of $name] getName}]]
  foreach iterm [[net_of [lindex $nets 0]] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $master && [input_nets $inst] eq $nets} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] $master gates on $nets, expected one"
  }
  return [lindex $found 0]
}

# ADDRESS DECODE OF ID
# Synthesis built request_address == 0 for the ID bits that read 1. It is
# found by its structure, so that a rebuilt database with other gate names
# fails here rather than on the wrong net.
set low [output_net [gate_on sg13g2_nor2_1 {request_address[0] request_address[1]}]]
set middle [output_net [gate_on sg13g2_nor2_1 {request_address[2] request_address[3]}]]
set high [output_net [gate_on sg13g2_nor3_1 {request_address[4] request_address[5] request_address[6]}]]
set middle_high [output_net [gate_on sg13g2_inv_1 [list [$middle getName]]]]
set low_high [output_net [gate_on sg13g2_nand2_1 [list [$low getName] [$high getName]]]]
set select_id [output_net [gate_on sg13g2_nor2_1 [list [$middle_high getName] [$low_high getName]]]]
puts "ECO: ID select [$select_id getName]"

# READ VALUE OF THE REVISION BIT
# read_data[1] loads from an o21ai whose A2 input is the inverted read
# value while a read request is taken.
set bit $::env(REVISION_BIT)
set flop [[driver_of [net_of "read_data\[$bit\]"]] getInst]
set load_gate [[driver_of [[$flop findITerm D] getNet]] getInst]
if {[[$load_gate getMaster] getName] ne "sg13g2_o21ai_1"} {
  error "ECO: read_data\[$bit\] loads through [[$load_gate getMaster] getName], expected sg13g2_o21ai_1"
}
set value_pin [$load_gate findITerm A2]
set value_net [$value_pin getNet]
puts "ECO: read_data\[$bit\] flop [$flop getName], load gate [$load_gate getName], inverted read value [$value_net getName]"

# SPARE GATES
# The read value must read 1 while the ID address is selected, so the
# inverted value at A2 becomes NOT(value OR select). A group can give it in
# two ways: its mux, selecting the tie-low A1 input on the ID address, or
# its inverter and NOR gate. Groups are taken by distance to the three pins
# that the change joins, the mux ahead of the pair within a group. A form
# whose pins the router could not reach without a short against held
# wiring is passed over (SKIP, as group:form).
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc free_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set tie ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    } elseif {$tie eq ""} {
      set tie [$iterm getNet]
    } elseif {[$iterm getNet] ne $tie} {
      return 0
    }
  }
  return 1
}

set skipped [expr {[info exists ::env(SKIP)] ? $::env(SKIP) : {}}]
set ends [list $load_gate [[driver_of $value_net] getInst] [[driver_of $select_id] getInst]]
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_mux2_1$} [$inst getName] -> group]} {
    continue
  }
  lassign [centre $inst] x y
  set distance 0
  foreach end $ends {
    lassign [centre $end] end_x end_y
    incr distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
  }
  if {[free_spare ${group}_mux2_1]} {
    lappend candidates [list $distance 0 $group mux]
  }
  if {[free_spare ${group}_inv_2] && [free_spare ${group}_nor2_2]} {
    lappend candidates [list $distance 1 $group inv_nor]
  }
}
set choice ""
foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
  lassign $candidate distance order group form
  if {[lsearch -exact $skipped $group:$form] < 0} {
    set choice $candidate
    break
  }
}
if {$choice eq ""} {
  error "ECO: no free spare group"
}
lassign $choice distance order group form
set tie_net [[[$block findInst ${group}_inv_2] findITerm A] getNet]
puts "ECO: spare $group:$form at [centre [$block findInst ${group}_mux2_1]], [format %.1f [expr {$distance / 1000.0}]] um to its three pins, tie net [$tie_net getName]"

# EDITS
proc reconnect {inst pin net} {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set used [expr {$form eq "mux" ? [list ${group}_mux2_1] : [list ${group}_inv_2 ${group}_nor2_2]}]
puts "ECO: cells used: $used"
foreach name $used {
  [$block findInst $name] setDoNotTouch 0
}
$tie_net setDoNotTouch 0
set revision_net [odb::dbNet_create $block id_revision_$bit]
set changed [list $value_net $select_id $revision_net $tie_net]
if {$form eq "mux"} {
  reconnect ${group}_mux2_1 A0 $value_net
  reconnect ${group}_mux2_1 S $select_id
  reconnect ${group}_mux2_1 X $revision_net
} else {
  set value_net_true [odb::dbNet_create $block id_revision_${bit}_value]
  lappend changed $value_net_true
  reconnect ${group}_inv_2 A $value_net
  reconnect ${group}_inv_2 Y $value_net_true
  reconnect ${group}_nor2_2 A $value_net_true
  reconnect ${group}_nor2_2 B $select_id
  reconnect ${group}_nor2_2 Y $revision_net
}
$value_pin disconnect
$value_pin connect $revision_net
foreach name $used {
  [$block findInst $name] setDoNotTouch 1
}
$tie_net setDoNotTouch 1

# Every net whose pins changed loses its wiring and is routed again.
set channel [open $::env(CHANGED) w]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel [$net getName]
}
close $channel
puts "ECO: nets to route: [lmap net $changed {$net getName}]"

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
