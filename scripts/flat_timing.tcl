source [file join [file dirname [info script]] flat_sta.tcl]

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance input_pin} -digits 3 > $work/setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance input_pin} -digits 3 > $work/hold.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 3 > $work/setup_endpoints.txt
report_checks -path_delay min -group_path_count 200 -sort_by_slack -format end -digits 3 > $work/hold_endpoints.txt
check_setup -verbose > $work/check_setup.txt

# PARTITION BOUNDARY
# Clock arrival of the chip's registers on clk against the partitions', and
# the worst paths each way across the boundary. A report only: the slack below
# judges these paths with every other.
set chip_regs {}
set pair_regs {}
set arrivals [dict create chip {} partition {}]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]] || "clk" ni [get_name [get_property $pin clocks]]} {
    continue
  }
  set side [expr {[string match u_pair*/* [get_full_name $cell]] ? "partition" : "chip"}]
  dict lappend arrivals $side [get_property $pin arrival_max_rise]
  if {$side eq "chip"} {
    lappend chip_regs $cell
  } else {
    lappend pair_regs $cell
  }
}
set lines {}
dict for {side values} $arrivals {
  if {[llength $values] > 0} {
    lappend lines [format "%-9s registers %5d  clock arrival mean %.3f  min %.3f  max %.3f ns" $side [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
foreach {label from to} [list "partition to chip" $pair_regs $chip_regs "chip to partition" $chip_regs $pair_regs] {
  foreach {kind delay} {setup max hold min} {
    set worst ""
    if {[llength $from] > 0 && [llength $to] > 0} {
      foreach path [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < $worst} {
          set worst [get_property $path slack]
          set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
      }
    }
    if {$worst eq ""} {
      lappend lines [format "%-17s %-5s none" $label $kind]
    } else {
      lappend lines [format "%-17s %-5s %7.3f ns  %s" $label $kind $worst $ends]
    }
  }
}
set channel [open $work/boundary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
foreach {name value} [list setup $setup hold $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend problems "no constrained $name path"
  } elseif {$value < 0} {
    lappend problems [format "%s slack %.3f ns" $name $value]
  }
}

set line [format "%-4s %-4s setup %8.3f ns (tns %.2f)  hold %8.3f ns (tns %.2f)  %s" \
  $mode $corner $setup $setup_tns $hold $hold_tns $link_figures]
set channel [open $work/summary.txt w]
puts $channel $line
close $channel
set channel [open $work/problems.txt w]
puts $channel [join $problems \n]
close $channel
puts $line
