source flow/lib/setup.tcl
source flow/lib/report.tcl

# One corner a session, as sign-off times it: with both corners loaded a
# generated clock's latency mixes them and the forwarded ports read 3.5 ns
# short.
set corner $::env(CORNERS)
open_stage $::env(INPUT)
set mode $::env(MODE)
if {[regexp {/[4-6]_[^/]*$} $::env(INPUT)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
# A routed stage is timed on its extracted wires, an earlier one on
# placement estimates.
set spef [file rootname $::env(INPUT)]_$corner.spef
if {[file exists $spef]} {
  read_spef -corner $corner $spef
} else {
  estimate_parasitics -placement
}

set folder $::build/reports
file mkdir $folder
set stem [file rootname [file tail $::env(INPUT)]]_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 \
  > $folder/${stem}_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 \
  > $folder/${stem}_hold.txt

sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set text [sta::redirect_string_end]
set channel [open [file join $::build timing_summary.txt] a]
puts $channel "$level $stem"
puts $channel $text
close $channel
puts $text
