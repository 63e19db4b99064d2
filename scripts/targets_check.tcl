#!/usr/bin/env tclsh

# The specification's bars (Statement of Work, Targets and Test integration)
set starting_utilisation 53.0
set chain_count 4
set chain_spread 0.10
set drop_total 3.0

set failures {}
set rows {}
proc row {target level figure bar verdict} {
  lappend ::rows [list $target $level $figure $bar $verdict]
  if {$verdict eq "FAIL"} {
    lappend ::failures [string map {" " _} "$level:$target"]
  }
}
proc stop {message} {
  puts "TARGETS FAIL $message"
  exit 1
}

# FIGURES
# Every file must be complete and every line known.
if {[llength $argv] != 3} {
  puts stderr "usage: targets_check.tcl FIGURES_DIR PARTITION_CHAINS CHIP_CHAINS"
  exit 2
}
lassign $argv folder partition_summary chip_summary
set known {level core partition cells antenna fill macros chain chain_error scan_flops unchained unscanned clock_gate
  partition_scan_enable clock clock_error partition_clock power workload_error partition_power ir ir_partition end}
foreach level {lane_pair kimbolton} {
  foreach part {structure clock_slow clock_fast power} {
    set file $folder/${level}_$part.txt
    if {![file readable $file]} {
      stop "missing $file"
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines end 0] ne "end"} {
      stop "$file is not complete"
    }
    foreach line $lines {
      if {[lindex $line 0] ni $known} {
        stop "unknown line in $file: $line"
      }
      lappend figures($level,[lindex $line 0]) [list $part {*}$line]
    }
  }
}
proc lines {level key} {
  if {[info exists ::figures($level,$key)]} {
    return $::figures($level,$key)
  }
  return {}
}
proc value {level key {index 2}} {
  set found [lines $level $key]
  if {[llength $found] != 1} {
    stop "$level has [llength $found] $key lines, not 1"
  }
  return [lindex $found 0 $index]
}

# UTILISATION
# The chip's cells and SRAMs, with each partition copy counted as its own
# cells and SRAMs, over the chip's core. The flow only adds cells after the
# floorplan, so the final figure cannot lie below the starting one.
set partition_content [expr {[value lane_pair cells 3] + [value lane_pair macros 3]}]
set content [expr {[value kimbolton cells 3] + [value kimbolton macros 3]}]
set copies [llength [lines kimbolton partition]]
if {$copies != 2} {
  stop "kimbolton holds $copies partition copies, not 2"
}
set content [expr {$content + $copies * $partition_content}]
set utilisation [expr {100.0 * $content / [value kimbolton core]}]
row utilisation kimbolton [format "%.1f%% (%.0f of %.0f um2, fill and pads left out)" $utilisation $content \
  [value kimbolton core]] "53% at the start" [expr {$utilisation >= $starting_utilisation ? "PASS" : "FAIL"}]

# CLOCKS
# Skew is the latest minus the earliest arrival at the register clock pins of
# one clock at one corner. No bar is given, so a figure fails only when it is
# missing.
foreach level {lane_pair kimbolton} {
  set clocks [dict get {lane_pair {clk} kimbolton {clk adc_dco spi_sclk}} $level]
  foreach item [lines $level clock_error] {
    row clock_tree $level [lrange $item 2 end] - FAIL
  }
  foreach corner {slow fast} {
    foreach clock $clocks {
      set found 0
      foreach item [lines $level clock] {
        lassign $item part key name
        if {$part ne "clock_$corner" || $name ne $clock} {
          continue
        }
        incr found
        set fields [dict create {*}[lrange $item 3 end]]
        set skew [expr {[dict get $fields max] - [dict get $fields min]}]
        row "clock $clock $corner" $level [format "skew %.3f ns, insertion %.3f to %.3f ns (mean %.3f), %d registers" \
          $skew [dict get $fields min] [dict get $fields max] [dict get $fields mean] [dict get $fields registers]] \
          "none given" PASS
      }
      if {$found != 1} {
        row "clock $clock $corner" $level "not measured" "none given" FAIL
      }
    }
  }
}
foreach item [lines kimbolton partition_clock] {
  row "partition clock pin [lindex $item 2] [string range [lindex $item 0] 6 end]" kimbolton \
    [format "%.3f ns" [lindex $item 3]] "none given" PASS
}

# SCAN CHAINS
# Each chain is traced from its scan input through every SCD pin, and must
# agree with the length that the flow wrote when it stitched the chain.
proc summary_lengths {file column} {
  if {![file readable $file]} {
    stop "missing $file"
  }
  set lengths {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "chain"} {
      dict set lengths [lindex $line 1] [lindex $line $column]
    }
  }
  close $channel
  return $lengths
}
set summaries [dict create lane_pair [summary_lengths $partition_summary 4] kimbolton [summary_lengths $chip_summary 4]]
foreach level {lane_pair kimbolton} {
  set expected [expr {$level eq "lane_pair" ? $chain_count / 2 : $chain_count}]
  foreach item [lines $level chain_error] {
    row "scan chain [lindex $item 2]" $level [lrange $item 3 end] "traced to its end" FAIL
  }
  set lengths {}
  foreach item [lines $level chain] {
    dict set lengths [lindex $item 2] [lindex $item 6]
    set summary [dict get $summaries $level]
    set k [lindex $item 2]
    if {![dict exists $summary $k] || [dict get $summary $k] != [lindex $item 6]} {
      set written [expr {[dict exists $summary $k] ? [dict get $summary $k] : "none"}]
      row "scan chain $k" $level "traced [lindex $item 6] flops, summary $written" "equal" FAIL
    }
  }
  lassign [lindex [lines $level scan_flops] 0] part key total_flops - chained - plain
  set missing [expr {$total_flops - $chained}]
  row "scan flops on chains" $level "$chained of $total_flops, $plain plain flops" "every scan flop" \
    [expr {$missing == 0 && $total_flops > 0 ? "PASS" : "FAIL"}]
  set unscanned [lmap item [lines $level unscanned] {lindex $item 2}]
  row "flops off the chains" $level "[llength $unscanned] besides the synchronizers [lrange $unscanned 0 4]" "none" \
    [expr {[llength $unscanned] == 0 ? "PASS" : "FAIL"}]

  if {[dict size $lengths] != $expected} {
    row "scan chains" $level "[dict size $lengths] traced" "$expected chains" FAIL
    continue
  }
  set total 0
  dict for {k length} $lengths {
    incr total $length
  }
  set mean [expr {double($total) / $expected}]
  set spread 0.0
  dict for {k length} $lengths {
    set spread [expr {max($spread, abs($length - $mean) / $mean)}]
  }
  row "scan chains" $level [format "%s flops, mean %.1f, largest deviation %.2f%%" [join [dict values $lengths] /] \
    $mean [expr {100.0 * $spread}]] "within 10% of the mean" [expr {$spread <= $chain_spread ? "PASS" : "FAIL"}]
}

# CLOCK GATES
# Each lane and the frame writer have a gate whose test enable comes from the
# scan enable or test-mode pin.
proc gate_row {level pattern name} {
  set found {}
  foreach item [lines $level clock_gate] {
    if {[string match $pattern [lindex $item 2]]} {
      lappend found $item
    }
  }
  if {[llength $found] == 0} {
    row "clock gate $name" $level "none found" "gate with test enable" FAIL
    return
  }
  foreach item $found {
    set source [lindex $item 5]
    set linked [expr {![regexp {^(constant|unlinked|undriven|unconnected)} $source]}]
    row "clock gate $name" $level "[lindex $item 2] test enable from $source" "gate with test enable" \
      [expr {$linked ? "PASS" : "FAIL"}]
  }
}
gate_row lane_pair u_lane_even.* "even lane"
gate_row lane_pair u_lane_odd.* "odd lane"
gate_row kimbolton u_frame_writer.* "frame writer"
foreach item [lines kimbolton partition_scan_enable] {
  set source [lindex $item 4]
  set linked [expr {![regexp {^(constant|unlinked|undriven|unconnected)} $source]}]
  row "partition scan enable" kimbolton "[lindex $item 2] from $source" "lane gates' test enable" \
    [expr {$linked ? "PASS" : "FAIL"}]
}

# IR DROP
# The sign-off command holds each level's own drop to its share, 2% for the
# chip's grid and 1% inside the partition. A partition cell sees the drop at
# its copy's pins in the chip's grid plus the partition's own drop, and that
# sum is held to the 3% here. It is judged on the workload's power, which the
# command's power run gives for every instance. The same sum on OpenSTA's
# default activity is shown as a bound and not judged.
proc fields {item start} {
  return [dict create {*}[lrange $item $start end]]
}
foreach level {lane_pair kimbolton} {
  foreach item [lines $level workload_error] {
    row "workload power" $level [lindex $item 2] "the command's instance table" FAIL
  }
  set measured {}
  foreach item [lines $level power] {
    dict set measured [dict get [fields $item 2] activity] [fields $item 2]
  }
  if {[dict exists $measured workload]} {
    set workload [dict get $measured workload]
    set figure [format "%.2f mW on %d of %d instances, pads' %.2f mW on IOVDD left out" \
      [expr {1000.0 * [dict get $workload total]}] [dict get $workload instances] [dict get $workload of] \
      [expr {1000.0 * [dict get $workload pads]}]]
    if {$level eq "kimbolton"} {
      append figure ", with both partition copies"
    }
    row "workload power" $level $figure "every instance of the database" PASS
  } elseif {[llength [lines $level workload_error]] == 0} {
    row "workload power" $level "not measured" "every instance of the database" FAIL
  }
  if {[dict exists $measured default]} {
    set figure [format "%.2f mW from report_power, pads' %.2f mW included" \
      [expr {1000.0 * [dict get $measured default total]}] [expr {1000.0 * [dict get $measured default pads]}]]
    if {$level eq "kimbolton"} {
      append figure ", without the partition copies"
    }
    row "default activity power" $level $figure "bound, not judged" -
  }
}
foreach net {VDD VSS} {
  foreach level {lane_pair kimbolton} {
    set found {}
    foreach item [lines $level ir] {
      if {[lindex $item 2] eq $net} {
        dict set found [dict get [fields $item 3] activity] [fields $item 3]
        set ir($level,$net,[dict get [fields $item 3] activity]) [dict get [fields $item 3] percent]
      }
    }
    set share [dict get {lane_pair 1.0 kimbolton 2.0} $level]
    if {![dict exists $found workload]} {
      row "IR drop $net" $level "not measured on the workload" "$share% share, judged by sign-off" FAIL
      continue
    }
    set workload [dict get $found workload]
    set figure [format "%.3f%% on the workload (%.2f mV at %s, %d sources)" [dict get $workload percent] \
      [expr {1000.0 * [dict get $workload drop]}] [dict get $workload at] [dict get $workload sources]]
    if {[dict exists $found default]} {
      append figure [format ", bound %.2f%% on default activity" [dict get $found default percent]]
    }
    row "IR drop $net" $level $figure "$share% share, judged by sign-off" -
  }

  set copies 0
  foreach item [lines kimbolton ir_partition] {
    set values [fields $item 4]
    if {[lindex $item 2] ne $net || [dict get $values activity] ne "workload"} {
      continue
    }
    incr copies
    set copy [lindex $item 3]
    if {![info exists ir(lane_pair,$net,workload)]} {
      row "IR drop $net sum" "$copy cells" "partition not measured on the workload" "3% per rail" FAIL
      continue
    }
    set pins [dict get $values percent]
    set sum [expr {$pins + $ir(lane_pair,$net,workload)}]
    set figure [format "%.3f%% at the pins + %.3f%% inside = %.3f%% on the workload" $pins \
      $ir(lane_pair,$net,workload) $sum]
    foreach other [lines kimbolton ir_partition] {
      set bound [fields $other 4]
      if {[lindex $other 2] eq $net && [lindex $other 3] eq $copy && [dict get $bound activity] eq "default" &&
          [info exists ir(lane_pair,$net,default)]} {
        append figure [format ", bound %.2f%% on default activity" [expr {[dict get $bound percent] + $ir(lane_pair,$net,default)}]]
      }
    }
    row "IR drop $net sum" "$copy cells" $figure "3% per rail" [expr {$sum <= $drop_total ? "PASS" : "FAIL"}]
  }
  if {$copies != 2} {
    row "IR drop $net sum" "lane_pair cells" "$copies partition copies measured on the workload" "3% per rail" FAIL
  }
}

# REPORT
puts [format "%-34s %-16s %-6s %s" target level result "figure (bar)"]
foreach item $rows {
  lassign $item target level figure bar verdict
  puts [format "%-34s %-16s %-6s %s (%s)" $target $level $verdict $figure $bar]
}
puts "IR drop is solved on the technology LEF's layer resistances at the slow corner's supply. Workload power is each\
 instance's row of the sign-off command's power/instances.tsv at each level, taken at the command's power corner.\
 Default-activity figures are OpenSTA's and only bound the drop."
if {[llength $failures] > 0} {
  puts "TARGETS FAIL [join $failures { }]"
  exit 1
}
puts "TARGETS PASS"
