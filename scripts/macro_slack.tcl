source [file join [file dirname [info script]] flat_sta.tcl]

# MACROS
# The specification's margin for SRAM paths holds at both levels, so every
# kit macro of the flat view is checked, and the eight named ones must be
# among them.
set margin 0.3
set macros {}
foreach instance [get_cells -hierarchical *] {
  if {[string match RM_IHPSG13_* [get_property $instance ref_name]]} {
    lappend macros [get_full_name $instance]
  }
}
foreach pattern {u_code_store.u_code_ram.* u_frame_writer.u_sci_ram.* u_pair0/u_gain_ram.* u_pair0/u_int0_ram.*
  u_pair0/u_int1_ram.* u_pair1/u_gain_ram.* u_pair1/u_int0_ram.* u_pair1/u_int1_ram.*} {
  if {[llength [lsearch -all -glob $macros $pattern]] != 1} {
    lappend problems "no single macro matches $pattern"
  }
}

# WORST PATHS PER MACRO
# Input paths end at any data or control pin, BIST ports included. Read
# paths run from the macro's clock through its read data to the first
# register.
proc worst_path {paths} {
  set worst {}
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

file delete $work/macro_paths.txt
set lines {}
foreach macro [lsort $macros] {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    if {![string match *CLK [get_name $pin]]} {
      lappend inputs $pin
    }
  }
  set read_data [get_pins -quiet $macro/*_DOUT*]
  set figures {}
  foreach {kind option pins} [list input -to $inputs read -through $read_data] {
    set worst [worst_path [find_timing_paths $option $pins -path_delay max -group_path_count 1 -sort_by_slack]]
    if {$worst eq ""} {
      lappend problems "$macro has no $kind path"
      lappend figures $kind none -
      continue
    }
    set slack [get_property $worst slack]
    set end [get_property $worst endpoint]
    lappend figures $kind [format %.3f $slack] [get_full_name $end]
    if {$slack < $margin} {
      lappend problems [format "%s %s slack %.3f ns" $macro $kind $slack]
    }
    report_checks $option $pins -path_delay max -format full_clock_expanded -digits 3 >> $work/macro_paths.txt
  }
  lappend lines [format "%-40s input %7s ns (%s)  read %7s ns (to %s)" $macro {*}[lrange $figures 1 2] \
    {*}[lrange $figures 4 5]]
}

set channel [open $work/summary.txt w]
puts $channel [join $lines \n]
puts $channel $link_figures
close $channel
set channel [open $work/problems.txt w]
puts $channel [join $problems \n]
close $channel
puts [join $lines \n]
