source flow/lib/setup.tcl
source flow/$level/setup.tcl

# TIMED ENDPOINTS BY MODE AND PIN CLASS
# Each mode's constraints are read in turn on the final netlist at the slow
# corner, without parasitics, and every endpoint with a finite setup slack
# is counted under the class of its pin.
open_stage $::env(INPUT)
set modes {func bist scan}
set output [open $::env(OUTPUT) w]
puts $output [format "%-6s %-22s %s" mode class endpoints]

proc pin_class {pin} {
  if {[get_property $pin is_port]} {
    return "output port"
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match RM_IHPSG13_* $master]} {
    if {[regexp {^[AB]_(BIST_)?(MEN|WEN|REN)$} $name]} {
      return "SRAM enable"
    }
    if {[regexp {^[AB]_BIST_EN$} $name]} {
      return "SRAM BIST select"
    }
    return "SRAM address and data"
  }
  if {$master eq "lane_pair"} {
    return "partition input"
  }
  if {[string match *lgcp* $master]} {
    return "clock gate enable"
  }
  switch -glob -- $name {
    D {return "flop data"}
    SCD {return "flop scan data"}
    SCE {return "flop scan enable"}
    RESET_B {return "flop reset"}
  }
  return "other ($master/$name)"
}

set total_all 0
foreach mode $modes {
  set ::env(SIGNOFF_MODE) $mode
  if {$level eq "kimbolton"} {
    set sdc constraints/kimbolton_$mode.sdc
  } else {
    set sdc constraints/lane_pair.sdc
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  array unset count
  set total 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq "" || abs($slack) > 1e20} {
      continue
    }
    set class [pin_class $pin]
    if {![info exists count($class)]} {
      set count($class) 0
    }
    incr count($class)
    incr total
  }
  foreach class [lsort [array names count]] {
    puts $output [format "%-6s %-22s %d" $mode $class $count($class)]
  }
  puts $output [format "%-6s %-22s %d" $mode total $total]
  incr total_all $total
}
puts $output [format "%-6s %-22s %d" all total $total_all]
close $output
