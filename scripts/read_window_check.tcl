#!/usr/bin/env tclsh

# Judges the read window's figures (scripts/read_window.tcl): at every
# corner the request must reach the synchronizer's first flop no later than
# clk, and less than 1 ns before it (interface specification, Read window).
set corners {slow typ fast}
set bound 1.0
if {[llength $argv] != [llength $corners]} {
  puts "READ WINDOW FAIL usage: read_window_check.tcl SLOW TYP FAST"
  exit 1
}
set failures {}
set leads {}
foreach corner $corners file $argv {
  if {![file readable $file]} {
    puts "READ WINDOW FAIL cannot read $file"
    exit 1
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $lines] != 1 || ![regexp {^corner (\S+) clock (\S+) (\S+) request (\S+) (\S+) lead (\S+) (\S+)$} \
      [lindex $lines 0] -> found clock_early clock_late request_early request_late lead_early lead_late]} {
    puts "READ WINDOW FAIL unread figures in $file"
    exit 1
  }
  if {$found ne $corner} {
    puts "READ WINDOW FAIL $file is for corner $found, not $corner"
    exit 1
  }
  foreach value [list $lead_early $lead_late] {
    if {![string is double -strict $value]} {
      puts "READ WINDOW FAIL unread figures in $file"
      exit 1
    }
  }
  puts [format "%-5s clk at the first flop %.3f to %.3f ns, request %.3f to %.3f ns, request leads by %.3f to %.3f ns" \
    $corner $clock_early $clock_late $request_early $request_late $lead_early $lead_late]
  if {$lead_early < 0.0} {
    lappend failures [format "%s: the request can reach the first flop %.3f ns after clk" $corner [expr {-$lead_early}]]
  }
  if {$lead_late >= $bound} {
    lappend failures [format "%s: the request can lead clk by %.3f ns, %.1f ns allowed" $corner $lead_late $bound]
  }
  lappend leads $lead_early $lead_late
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "READ WINDOW FAIL $failure"
  }
  exit 1
}
puts [format "READ WINDOW PASS the request leads clk by %.3f to %.3f ns at the first synchronizer flop" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
