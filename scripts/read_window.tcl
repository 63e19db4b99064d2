source flow/lib/setup.tcl

# READ WINDOW SKEW
# The interface specification's read window (Read window) counts clk edges
# from SCLK edge 8 at the pins, and allows a rising clk edge less than 1 ns
# before edge 8 to count as the first one after it. That holds while the read
# request reaches the synchronizer's first flop no later than clk does, and
# less than 1 ns before it, each measured from its own pin edge. One session
# a corner on the routed chip in its functional mode; the figures go to
# OUTPUT, and scripts/read_window_check.tcl judges them.
set corner $::env(CORNERS)
read_db $::env(INPUT)
read_views 0
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

proc one_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    puts stderr "read window: [llength $cells] cells match $pattern"
    exit 1
  }
  return [get_full_name $cells]
}
proc arrival {pin kind} {
  set value [get_property [get_pins $pin] $kind]
  if {![string is double -strict $value]} {
    puts stderr "read window: $pin has no $kind arrival"
    exit 1
  }
  return $value
}

# Both clock waveforms rise at 0, so each arrival counts from its pin edge.
foreach clock {clk spi_sclk} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  if {[lindex $waveform 0] != 0.0} {
    puts stderr "read window: $clock rises at [lindex $waveform 0], not 0"
    exit 1
  }
}
set toggle [one_cell u_spi_port.read_toggle_reg]
set first [one_cell {u_spi_port.u_sync_request.stage\[0\]_reg}]
set toggle_clocks [get_full_name [get_property [get_pins $toggle/CLK] clocks]]
set first_clocks [get_full_name [get_property [get_pins $first/CLK] clocks]]
if {$toggle_clocks ne "spi_sclk" || $first_clocks ne "clk"} {
  puts stderr "read window: the request flop is clocked by {$toggle_clocks} and the first synchronizer flop by {$first_clocks}"
  exit 1
}

set clock_early [arrival $first/CLK arrival_min_rise]
set clock_late [arrival $first/CLK arrival_max_rise]
set request_early [expr {min([arrival $first/D arrival_min_rise], [arrival $first/D arrival_min_fall])}]
set request_late [expr {max([arrival $first/D arrival_max_rise], [arrival $first/D arrival_max_fall])}]

set output [open $::env(OUTPUT) w]
puts $output [format "corner %s clock %.4f %.4f request %.4f %.4f lead %.4f %.4f" $corner \
  $clock_early $clock_late $request_early $request_late \
  [expr {$clock_early - $request_late}] [expr {$clock_late - $request_early}]]
close $output
