source flow/lib/setup.tcl
set work $::env(WORK_DIR)

# CHIP DEF
# The chip database carries the partition abstract that it was built with.
# Its DEF is read again in a second session under the abstract to be checked.
if {$::env(STAGE) eq "def"} {
  read_db $::env(INPUT)
  write_def $work/kimbolton.def
  exit
}

# VIEWS
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach name [concat $::env(MACROS) $::env(BLOCKS)] {
  read_lef [view_file $name lef]
}
read_def $work/kimbolton.def
set block [ord::get_db_block]
if {[llength [$block getTrackGrids]] == 0} {
  make_signal_tracks
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# PIN FIGURES
# Gate and diffusion area of every pin, as written in the abstract.
set figures [dict create]
set channel [open $work/figures.txt]
while {[gets $channel line] >= 0} {
  lassign $line pin direction gate diffusion
  dict set figures $pin [list $gate $diffusion]
}
close $channel
set expected [expr {[info exists ::env(EXPECT_PINS)] ? $::env(EXPECT_PINS) : {}}]

# NETS INTO PARTITION INPUTS
set nets [dict create]
set unread {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(BLOCKS) [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {![dict exists $figures $pin] || [lindex [dict get $figures $pin] 0] <= 0 || ![$mterm hasDefaultAntennaModel]} {
      lappend unread [$inst getName]/$pin
      continue
    }
    dict lappend nets [$net getName] [$inst getName]/$pin
  }
}
if {[llength $unread] > 0} {
  puts "ABSTRACT ANTENNA FAIL [llength $unread] partition inputs without a gate area in the database, first [lrange $unread 0 4]"
  exit 1
}
if {[dict size $nets] == 0} {
  puts "ABSTRACT ANTENNA FAIL no net into a partition input"
  exit 1
}

# GLOBAL ROUTE
# The chip's own settings give the layer adjustment that its flow routed with.
source flow/$level/setup.tcl
set_routing_adjustments
pin_access
global_route -congestion_iterations 50 -congestion_report_file $work/grt_congestion.rpt

# ANTENNAS BEFORE AND AFTER REPAIR
# The checker's report file lists the violating nets only.
proc violating_nets {report} {
  set found {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)$} $line -> name]} {
      lappend found $name
    }
  }
  close $channel
  return $found
}

proc partition_nets {names} {
  set found {}
  foreach name $names {
    if {[dict exists $::nets $name]} {
      lappend found $name
    }
  }
  return $found
}

check_antennas -report_file $work/antennas_before.txt
set before_count [ant::antenna_violation_count]
set before [violating_nets $work/antennas_before.txt]
if {[llength $before] != $before_count} {
  puts "ABSTRACT ANTENNA FAIL $before_count violations but [llength $before] nets read from $work/antennas_before.txt"
  exit 1
}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

repair_antennas -iterations 5 -ratio_margin 30 {*}[antenna_repair_options]

set added [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] || [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict lappend added [[$iterm getNet] getName] [$inst getName]
    }
  }
}
check_antennas -report_file $work/antennas_after.txt
set after_count [ant::antenna_violation_count]
set after [violating_nets $work/antennas_after.txt]
if {[llength $after] != $after_count} {
  puts "ABSTRACT ANTENNA FAIL $after_count violations but [llength $after] nets read from $work/antennas_after.txt"
  exit 1
}

# REPORT
set channel [open $work/report.txt w]
puts $channel [format "%-28s %9s %9s %-6s %-6s %s" net gate_um2 diff_um2 before after "partition pins, diodes added"]
foreach name [lsort -dictionary [dict keys $nets]] {
  set gate 0.0
  set diffusion 0.0
  foreach pin [dict get $nets $name] {
    lassign [dict get $figures [lindex [split $pin /] end]] pin_gate pin_diffusion
    set gate [expr {$gate + $pin_gate}]
    set diffusion [expr {$diffusion + $pin_diffusion}]
  }
  set diodes [expr {[dict exists $added $name] ? [dict get $added $name] : {}}]
  puts $channel [format "%-28s %9.4f %9.4f %-6s %-6s %s %s" $name $gate $diffusion \
    [expr {$name in $before ? "over" : "-"}] [expr {$name in $after ? "over" : "-"}] [join [dict get $nets $name]] $diodes]
}
close $channel

set partition_before [partition_nets $before]
set partition_after [partition_nets $after]
set partition_diodes 0
foreach name [dict keys $added] {
  if {[dict exists $nets $name]} {
    incr partition_diodes [llength [dict get $added $name]]
  }
}
puts "abstract antenna: [dict size $nets] nets into partition inputs judged, [llength $partition_before] over before repair,\
  [llength $partition_after] after, $partition_diodes diodes added on them"
puts "abstract antenna: chip violations $before_count before repair, $after_count after,\
  [llength [concat {*}[dict values $added]]] diodes added in all"
foreach name [lsort -dictionary [dict keys $added]] {
  puts "  diodes on $name: [dict get $added $name][expr {[dict exists $nets $name] ? " (into [join [dict get $nets $name]])" : ""}]"
}

# VERDICT
if {[llength $expected] == 0} {
  if {[llength $partition_after] > 0} {
    puts "ABSTRACT ANTENNA FAIL [llength $partition_after] nets into partition inputs still over the ratio after repair:\
      [lrange $partition_after 0 4]"
    exit 1
  }
  puts "ABSTRACT ANTENNA PASS [dict size $nets] nets into partition inputs judged with the abstract's figures"
  exit
}
set changed 0
set missing 0
foreach name [lsort -dictionary [dict keys $nets]] {
  set pins {}
  foreach pin [dict get $nets $name] {
    if {[lindex [split $pin /] end] in $expected} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  incr changed
  set shown "[string map {\\ {}} $name] into [join $pins]"
  if {![dict exists $added $name]} {
    puts "ABSTRACT ANTENNA FAIL bad input: no diode added on net $shown"
    incr missing
    continue
  }
  puts "ABSTRACT ANTENNA PASS bad input: diode added on net $shown"
}
if {$changed == 0} {
  puts "ABSTRACT ANTENNA FAIL bad input: no net into the changed pins $expected"
  exit 1
}
if {$missing > 0} {
  exit 1
}
