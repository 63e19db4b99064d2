source [file join [file dirname [info script]] flat_sta.tcl]

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance input_pin} -digits 3 > $work/setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance input_pin} -digits 3 > $work/hold.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 3 > $work/setup_endpoints.txt
report_checks -path_delay min -group_path_count 200 -sort_by_slack -format end -digits 3 > $work/hold_endpoints.txt
check_setup -verbose > $work/check_setup.txt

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
