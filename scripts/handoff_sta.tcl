set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(HANDOFF_DIR)/$level
set name "$level $mode $corner"
set problems {}

# Warnings of one step are kept with the step, since each one is a view that
# did not read as written. A warning that matches one of the allowed
# patterns is let through.
proc quiet_step {step script {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set warnings {}
  foreach warning [regexp -all -inline -line {^Warning.*$} $text] {
    set known 0
    foreach pattern $allowed {
      if {[string match $pattern $warning]} {
        set known 1
      }
    }
    if {!$known} {
      lappend warnings $warning
    }
  }
  if {$failed} {
    lappend ::problems "$step: $message"
  } elseif {[llength $warnings] > 0} {
    lappend ::problems "$step: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set pad_lib [dict get {slow sg13g2_io_slow_1p08V_3p0V_125C typ sg13g2_io_typ_1p2V_3p3V_25C
  fast sg13g2_io_fast_1p32V_3p6V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
if {$::env(PADS)} {
  read_liberty $kit/sg13g2_io/lib/$pad_lib.lib
}
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
foreach block $::env(BLOCKS) {
  quiet_step "$block Liberty" {read_liberty $::env(HANDOFF_DIR)/$block/${block}_$corner.lib}
}

# NETLIST
# I/O fillers and corners are the only cells without a timing model.
set physical_only {sg13g2_Filler* sg13g2_Corner}
quiet_step netlist {
  read_verilog $views/$level.v
  link_design $level
} [lmap master $physical_only {string cat "*module $master not found*"}]
set black_boxes {}
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {[get_property $instance liberty_cell] ne "NULL"} {
    continue
  }
  set known 0
  foreach pattern $physical_only {
    if {[string match $pattern $master]} {
      set known 1
    }
  }
  if {!$known} {
    lappend black_boxes "[get_full_name $instance] ($master)"
  }
}
if {[llength $black_boxes] > 0} {
  lappend problems "netlist: [llength $black_boxes] cells without Liberty, first: [lindex $black_boxes 0]"
}

# OWN TIMING MODEL
# The level's Liberty must carry every port of the netlist. The only other
# pins that it may have are the supply pins of the abstract LEF.
set channel [open $views/$level.lef]
set supplies {}
foreach {match pin} [regexp -all -inline {PIN (\S+)\s+DIRECTION \w+ ;\s+USE (?:POWER|GROUND) ;} [read $channel]] {
  lappend supplies $pin
}
close $channel
quiet_step Liberty {read_liberty $views/${level}_$corner.lib}
set model [get_lib_cells -quiet ${level}_$corner/$level]
if {$model eq ""} {
  lappend problems "Liberty: no cell $level in library ${level}_$corner"
} else {
  set model_pins {}
  foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
    if {![$pin is_bus]} {
      lappend model_pins [get_name $pin]
    }
  }
  set netlist_ports [lmap port [get_ports *] {get_name $port}]
  set missing [lmap port $netlist_ports {expr {$port in $model_pins ? [continue] : $port}}]
  set extra [lmap pin $model_pins {expr {$pin in $netlist_ports || $pin in $supplies ? [continue] : $pin}}]
  if {[llength $missing] + [llength $extra] > 0} {
    lappend problems "Liberty: ports missing [llength $missing] ([lrange $missing 0 4]), extra [llength $extra]\
      ([lrange $extra 0 4])"
  }
}

# CONSTRAINTS
# The constraints come before the parasitics, because the board load that
# they set on the outputs is timed wrongly until a SPEF is read after it.
quiet_step constraints {
  read_sdc $views/${level}_$mode.sdc
  if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
  }
}

# PARASITICS
# Two kinds of net have no wire and so no parasitics. A pad's pin and its
# port meet through the bond pad on top of the pin, and a driver without a
# load has nothing to reach. Both are counted apart.
proc wireless_net {driver} {
  set pin [get_pins -quiet $driver]
  set net [expr {$pin eq "" ? [get_nets -quiet $driver] : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne "" && $net in {"" NULL}} {
    return unloaded
  }
  if {$net in {"" NULL}} {
    return ""
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    return unloaded
  }
  if {[llength $pins] == 0} {
    return ""
  }
  foreach pin $pins {
    if {![string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]
        || [get_name $pin] ne "pad"} {
      return ""
    }
  }
  return pad
}

quiet_step SPEF {read_spef $views/${level}_$corner.spef}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $::env(RESULT).annotation w]
puts $channel $annotation
close $channel
set split [string first "partially unannotated" $annotation]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $split < 0} {
  lappend problems "SPEF: no annotation report"
} else {
  set unannotated {}
  set wireless {pad 0 unloaded 0}
  set drivers [regexp -all -inline -line {^ \S+$} [string range $annotation 0 $split]]
  if {[llength $drivers] != $listed} {
    lappend problems "SPEF: $listed unannotated drivers reported, [llength $drivers] read from the report"
  }
  foreach driver $drivers {
    set kind [wireless_net [string trim $driver]]
    if {$kind ne ""} {
      dict incr wireless $kind
    } else {
      lappend unannotated [string trim $driver]
    }
  }
  if {[llength $unannotated] + $partial > 0} {
    lappend problems "SPEF: [llength $unannotated] unannotated drivers ([lrange $unannotated 0 4]),\
      $partial partially annotated"
  }
}

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {check value} [list setup $setup hold $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend problems "timing: no constrained $check path"
  }
}

if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "HANDOFF FAIL $name: $problem"
  }
  exit 1
}
set line [format "HANDOFF PASS %-9s %-4s %-4s setup %7.3f ns  hold %7.3f ns  cells %d, nets without wire %d (pad) %d (unloaded)" \
  $level $mode $corner $setup $hold [llength [get_cells *]] [dict get $wireless pad] [dict get $wireless unloaded]]
set channel [open $::env(RESULT) w]
puts $channel $line
close $channel
puts $line
