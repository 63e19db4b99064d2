source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source flow/lib/repair.tcl
source flow/lib/changes.tcl
source flow/$level/setup.tcl

set started [clock seconds]
open_stage $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
hide_forwarded_clocks
set_flow_margins
read_extracted_parasitics [file rootname $::env(INPUT)]

# A pin can lie on paths of several groups, so the worst of them is taken.
# The path is valid only until the next search.
proc worst_path {pin min_max corner} {
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay $min_max -corner $corner] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

report_misses start
set initial [cell_state]

# Nets that the edits touch are estimated from placement, and every other
# net keeps the route stage's extraction. The global routes read back from
# the database miss pins of some nets (RSZ-0074), so they can't serve. New
# wires are taken as Metal3 at 1.5 times its capacitance, because at the
# platform's wire values a repaired SRAM read path came out 0.36 ns slower
# after routing than its estimate.
scale_wire_capacitance 1.5
set_wire_rc -signal -layer Metal3
est::set_parasitics_src placement
set_routing_adjustments
global_route -start_incremental

# HOLD CELLS ON SETUP MISSES
# A delay cell from hold repair that now sits on a setup miss is taken out
# when the fast corner keeps 0.05 ns of hold slack through it without its
# delay. Cells are judged and removed one at a time, so that a chain of them
# is judged on the hold slack that the removals before it left.
set hold_cell_margin 0.05
set before [cell_state]
foreach inst [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *] {
  set name [get_full_name $inst]
  set output [get_pins $name/X]
  set setup_path [worst_path $output max slow]
  if {$setup_path eq "" || [get_property $setup_path slack] >= 0} {
    continue
  }
  set setup_slack [get_property $setup_path slack]

  set hold_path [worst_path $output min fast]
  set hold_slack inf
  set delay 0.0
  if {$hold_path ne ""} {
    set hold_slack [get_property $hold_path slack]
    foreach point [get_property $hold_path points] {
      set arrival([get_full_name [get_property $point pin]]) [get_property $point arrival]
    }
    set delay [expr {$arrival($name/X) - $arrival($name/A)}]
    array unset arrival
  }
  if {$hold_slack - $delay <= $hold_cell_margin} {
    continue
  }

  # An empty list would strip every buffer, the clock tree too.
  if {[llength [get_cells -quiet $name]] != 1} {
    continue
  }
  puts [format "removing %s: setup %.3f, hold %.3f, delay %.3f" $name $setup_slack $hold_slack $delay]
  remove_buffers $inst

  # remove_buffers refuses the kit's delay cells (RSZ-0097), so a cell that
  # it leaves is taken out in the database, and its loads join its input net.
  set cell [[ord::get_db_block] findInst $name]
  if {$cell ne "NULL"} {
    set input_net [[$cell findITerm A] getNet]
    set output_net [[$cell findITerm X] getNet]
    if {[llength [$output_net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $cell} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    puts "removed $name in the database"
  }
}
report_changes "hold cell removal" $before
report_misses "hold cells"

# REBUFFER CHAINS
# Setup repair, misled at the chip by forwarded-clock paths that read 3.7 ns
# short with both corners loaded, strung 23 sg13g2_buf_1 rebuffers in a row
# into the DAC load flop, each splitting off a few loads, and the flop then
# missed by 0.47 ns at the slow corner. Chains of four or more rebuffer cells
# are taken out again, and electrical repair buffers those nets afresh.
# remove_buffers inside the incremental routing session stopped the router
# on a merged net whose routes missed its new pins (GRT-0703) at the chip in
# a trial of release 2.0, so the cells are taken out in the database, as the
# hold cells above. The resizer is not told of those edits, and its next
# repair stopped on a pin of a removed cell (ORD-2018) in another trial,
# where setup repair had only resized cells since the resizer's last
# repair. Chains left by the stages before are therefore taken out before
# the first repair of this stage, and chains that setup repair strings here
# after it, once that repair has inserted cells.
proc rebuffer_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || [rebuffer_of [[$inst findITerm A] getNet]] ne "NULL"} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while {1} {
      set next {}
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] != 1} {
        break
      }
      lappend chain [lindex $next 0]
      set current [lindex $next 0]
    }
    if {[llength $chain] >= 4} {
      lappend chained {*}[lmap cell $chain {$cell getName}]
    }
  }
  if {[llength $chained] > 0} {
    foreach name $chained {
      set cell [[ord::get_db_block] findInst $name]
      set input_net [[$cell findITerm A] getNet]
      set output_net [[$cell findITerm X] getNet]
      if {[llength [$output_net getBTerms]] > 0} {
        continue
      }
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $cell} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output_net
    }
  }
  return $chained
}

# Chains that the stages before left.
set before [cell_state]
set early_chains [remove_rebuffer_chains]
report_changes "earlier rebuffer chains ([llength $early_chains] cells)" $before

# ELECTRICAL AND TIMING REPAIR
# Shift enable is held at 0 in operation, and repair_design passes over a
# constant net, which left the chip's shift enable tree 0.4 ns over the slew
# limit. The case analysis is lifted for the electrical repair alone, on the
# level's repair_test_pins where it lists them: the chip's gated scan inputs
# follow test_mode, and one of them drove 396 fF against 300 fF in scan mode
# in run full-13.
set test_pins [expr {[info exists repair_test_pins] ? $repair_test_pins : {scan_en}}]
proc electrical_repair {} {
  unset_case_analysis [get_ports $::test_pins]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports $::test_pins]
}
set before [cell_state]
electrical_repair
report_changes repair_design $before
report_misses design

# MACRO INPUT EDGES
# repair_design keeps the route stage's extraction on a net that it does not
# edit, and in run full-2 it left two gain SRAM data pins 500 um from their
# buffer with 0.84 ns edges against 0.60 ns. Each macro input still over its
# slew limit gets a buffer beside the pin, here and in each later round.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

proc macro_slew_pins {} {
  set block [ord::get_db_block]
  set iterms {}
  foreach name [slew_violators] {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

set macro_buffers 0
proc buffer_macro_inputs {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  foreach iterm [macro_slew_pins] {
    set buffer [odb::dbInst_create $block $buffer_master macro_input_buffer_$::macro_buffers]
    set net [odb::dbNet_create $block macro_input_net_$::macro_buffers]
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm X] connect $net
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "buffer beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    incr ::macro_buffers
  }
}

buffer_macro_inputs
report_misses "macro inputs"

# Setup repair removed input port buffers of the partition, and sign-off
# wants a buffer at every port that switches. Held dont_touch, they could not
# be sized either, and an output of the partition stayed 16 ps short in an
# earlier run, so repair may size every buffer and removes none.
# Rerouting took 0.075 ns off the partition's worst path after a repair to a
# 0.05 ns margin in run full-2, so the margin is 0.1 ns.
# A level that sets eco_skip_pin_swap keeps the inputs of each gate: the
# chip's rounds in a trial of release 2.0 each swapped the pins of one gate
# on a memory read path, which the estimate read at +0.13 ns and the new
# routes at -0.01 and -0.10 ns in turn for four rounds, where resizing alone
# reached +0.19 ns on the same estimate.
set setup_options {-skip_buffer_removal}
if {[info exists eco_skip_pin_swap] && $eco_skip_pin_swap} {
  lappend setup_options -skip_pin_swap
}
set before [cell_state]
repair_timing -setup -setup_margin 0.1 {*}$setup_options
report_changes "setup repair" $before
report_misses setup

# REBUFFER CHAINS
# Chains that setup repair strung here (remove_rebuffer_chains, above).
set before [cell_state]
set chained [remove_rebuffer_chains]
if {[llength $chained] > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
report_changes "rebuffer chains ([llength $chained] cells)" $before
report_misses "rebuffer chains"

# Hold repair estimates its wires at the platform's values again, because
# the larger estimate read a hold path 0.04 ns slower than its extraction.
# Its margin is the level's own. At 0.03 ns the chip's science SRAM inputs
# came out at +0.008 ns in sign-off and -0.006 ns in flat timing.
source $platform/setRC.tcl
set before [cell_state]
repair_timing -hold -hold_margin $eco_hold_margin
report_changes "hold repair" $before
report_misses hold

# SCAN-MODE HOLD
# Hold repair works in operation only. In scan mode the trial run of full-3
# left a synchronizer's second stage 0.03 ns short of hold at the slow
# corner, so each endpoint that scan mode leaves under the margin gets delay
# cells in front of its pin, no more than its setup slack in operation pays
# for.
proc repair_scan_hold {prefix} {
  if {![info exists ::input_hold_sdc]} {
    return
  }
  set before [cell_state]
  read_test_mode $::input_hold_sdc $::input_hold_exceptions
  set endpoints [lsort -unique [input_hold_endpoints $::eco_scan_hold_margin 0]]
  read_operating_mode $::env(SDC_FILE) $::input_hold_test_pins
  set budget [input_hold_budget $endpoints 0.2 0.8]
  read_test_mode $::input_hold_sdc $::input_hold_exceptions
  add_input_hold_delays $budget $::eco_scan_hold_margin 4 0 1 $prefix
  if {[info exists ::scan_enable_hold_margin]} {
    add_scan_enable_delays $::eco_scan_hold_margin 4 1
  }
  read_operating_mode $::env(SDC_FILE) $::input_hold_test_pins
  report_changes "scan-mode hold" $before
  report_misses "scan hold"
}

# Worst hold slack at the fast corner in scan mode, or 1 for a level
# without a test mode.
proc scan_hold_slack {} {
  if {![info exists ::input_hold_sdc]} {
    return 1.0
  }
  read_test_mode $::input_hold_sdc $::input_hold_exceptions
  set slack [sta::worst_slack -corner fast -min]
  read_operating_mode $::env(SDC_FILE) $::input_hold_test_pins
  return $slack
}

repair_scan_hold scan_hold

# A level may add cells of its own for the gates that repair added.
if {[info procs level_edits_after_repair] ne ""} {
  level_edits_after_repair
}
route_changes $initial eco
report_misses "round 1"

# FURTHER ROUNDS
# Routing the repaired nets took 0.13 ns off the partition's worst path in
# run full-6 (+0.110 ns on the estimate, -0.016 ns extracted), and flat
# timing read that path 0.07 ns worse again. A scan-mode input path into the
# receiver read +0.1 ns or more before routing and -0.011 ns extracted (flat
# timing -0.031 ns) in a trial of run full-7. While the extracted worst setup
# slack at the slow corner, flow margins included, stays under the level's
# target, or hold at the fast corner in operation or scan mode under 0.03 ns,
# or a macro input is over its slew limit (a gain SRAM data pin by 0.7 ps
# in a trial of release 2.0), the misses are repaired once more on the
# extracted wires and the changed nets are routed again.
set hold_floor 0.03
#
# A level that sets eco_electrical_rounds also counts the core cells' pins
# over their slew or capacitance limit, with the test pins' case analysis
# lifted, and repairs them in the round. In run full-13 a net that the
# removal of a rebuffer chain had joined was estimated from placement at
# the chip, and routed round a partition it reached 2.89 ns against
# 2.51 ns at the slow corner.
proc core_electrical_pins {} {
  set block [ord::get_db_block]
  unset_case_analysis [get_ports $::test_pins]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set_case_analysis 0 [get_ports $::test_pins]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set name [lindex $line 0]
    set split [string last / $name]
    if {$split < 0} {
      continue
    }
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst ne "NULL" && [[$inst getMaster] isCore]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc round_needed {} {
  set setup [sta::worst_slack -corner slow -max]
  set hold [sta::worst_slack -corner fast -min]
  set scan_hold [scan_hold_slack]
  set slew [llength [macro_slew_pins]]
  set electrical 0
  if {[info exists ::eco_electrical_rounds]} {
    set pins [core_electrical_pins]
    set electrical [llength $pins]
    if {$electrical > 0} {
      puts "core pins over slew or capacitance: [lrange $pins 0 9]"
    }
  }
  puts [format "extracted: setup %.3f ns (target %.2f), hold %.3f ns, scan-mode hold %.3f ns (floor %.2f), %d macro inputs over slew, %d core pins over slew or capacitance" \
    $setup $::eco_setup_target $hold $scan_hold $::hold_floor $slew $electrical]
  return [expr {$setup < $::eco_setup_target || $hold < $::hold_floor || $scan_hold < $::hold_floor || $slew > 0 || $electrical > 0}]
}

# A level may allow more rounds (eco_rounds, 3 by default): the chip's
# third round of a trial of release 2.0 left a memory read path 0.014 ns
# short once routed, with the rounds' estimates each time short of the
# extraction on its long nets.
set last_round [expr {[info exists eco_rounds] ? $eco_rounds : 3}]
for {set round 2} {$round <= $last_round && [round_needed]} {incr round} {
  set initial [cell_state]
  scale_wire_capacitance 1.5
  set_wire_rc -signal -layer Metal3
  global_route -start_incremental
  if {[info exists eco_electrical_rounds] && [llength [core_electrical_pins]] > 0} {
    electrical_repair
    report_changes "round $round electrical repair" $initial
  }
  if {[sta::worst_slack -corner slow -max] < $eco_setup_target} {
    repair_timing -setup -setup_margin [expr {$eco_setup_target + 0.05}] {*}$setup_options
    report_changes "round $round setup repair" $initial
  }
  source $platform/setRC.tcl
  repair_timing -hold -hold_margin $eco_hold_margin
  repair_scan_hold scan_hold_${round}
  buffer_macro_inputs
  if {[info procs level_edits_after_repair] ne ""} {
    level_edits_after_repair
  }
  report_changes "round $round" $initial
  route_changes $initial eco_$round
  report_misses "round $round"
}
# The last round's extracted figures, for the log.
if {$round > $last_round} {
  round_needed
}

report_misses end
write_reports eco
record_stage eco
puts [format "eco stage took %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]
