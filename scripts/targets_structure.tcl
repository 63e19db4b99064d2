read_db $::env(INPUT)
set block [ord::get_db_block]
set level $::env(LEVEL)
set partitions $::env(BLOCKS)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}
set output [open $::env(OUTPUT) w]
puts $output "level $level"

proc microns2 {dx dy} {
  return [expr {[ord::dbu_to_microns $dx] * [ord::dbu_to_microns $dy]}]
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]
}

# CONTENT
# Row cells count whatever their job, antenna diodes included. Fill and
# decap cells (CORE SPACER) do not, and neither do pads, corners, I/O fillers
# and bond pads, which lie outside the core.
set core [$block getCoreArea]
puts $output [format "core %.3f" [microns2 [$core dx] [$core dy]]]
foreach kind {cells antenna fill macros} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set size [microns2 [$master getWidth] [$master getHeight]]
  if {$type eq "BLOCK" && [lsearch -exact $partitions [$master getName]] >= 0} {
    puts $output "partition [$inst getName] [$master getName]"
    continue
  }
  switch -glob -- $type {
    CORE_SPACER {set kinds fill}
    CORE_ANTENNACELL {set kinds {cells antenna}}
    CORE* {set kinds cells}
    BLOCK {set kinds macros}
    default {set kinds {}}
  }
  foreach kind $kinds {
    incr count($kind)
    set area($kind) [expr {$area($kind) + $size}]
  }
}
foreach kind {cells antenna fill macros} {
  puts $output [format "%s %d %.3f" $kind $count($kind) $area($kind)]
}

# SCAN CHAIN WALK
# From a net, the chain goes on through buffers, inverters, delay cells,
# the test_mode gates ahead of the partitions (pin A) and lockup latches to
# the next scan input: a scan flop's SCD or a partition's chain input. More than one such input means the chain forks.
proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_successors {net} {
  set found {}
  set latches 0
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [is_scan_flop $inst]} {
          lappend found [list flop $inst $latches]
        } elseif {[dict exists $::partition_chains $master $pin]} {
          lappend found [list partition $iterm $latches]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || ([regexp {^sg13g2_and2} $master] && $pin eq "A")} {
          lappend further [output_net $inst]
        } elseif {[regexp {^sg13g2_dllrq} $master] && $pin eq "D"} {
          incr latches
          lappend further [[$inst findITerm Q] getNet]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match $::chain_end_ports [$bterm getName]]} {
          lappend found [list port $bterm $latches]
        }
      }
    }
    set nets {}
    foreach item $further {
      if {$item ne "NULL"} {
        lappend nets $item
      }
    }
  }
  return $found
}

# Pad pins are reached through any combinational cell, because the scan
# inputs are gated and the scan outputs muxed with test_mode. Registers end
# the search.
proc combinational_reach {net direction limit} {
  set reached {}
  set nets [list $net]
  set seen [list $net]
  for {set depth 0} {$depth < $limit && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set sequential [expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"}]
        if {$direction eq "forward" && [$iterm isInputSignal]} {
          lappend reached $iterm
          if {[$master getType] eq "CORE" && !$sequential} {
            lappend further [output_net $inst]
          }
        } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
          lappend reached $iterm
          if {[$master getType] eq "CORE" && !$sequential} {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal]} {
                lappend further [$input getNet]
              }
            }
          }
        }
      }
      if {$direction eq "backward"} {
        foreach bterm [$current getBTerms] {
          lappend reached $bterm
        }
      }
    }
    set nets {}
    foreach item $further {
      if {$item ne "NULL" && [lsearch -exact $seen $item] < 0} {
        lappend nets $item
        lappend seen $item
      }
    }
  }
  return $reached
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc fail_chain {chain message} {
  puts $::output "chain_error $chain $message"
}

# PARTITION CHAINS
# The chip reads the length and end of each partition chain from the
# partition's own walk.
set partition_chains [dict create]
if {[llength $partitions] > 0} {
  set channel [open $::env(PARTITION_FIGURES)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "chain"} {
      foreach name $partitions {
        dict set partition_chains $name [lindex $line 2] [list [lindex $line 3] [lindex $line 5]]
      }
    }
  }
  close $channel
}

# CHAIN ENDS
# The partition's chains run from scan_in[k] to scan_out[k]. The chip's
# chain k enters on the adc_data[k] pad and leaves on the sci_data[k] pad.
if {$level eq "lane_pair"} {
  set chain_end_ports scan_out*
  set starts {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k]} {
      lappend starts [list $k [$bterm getName] [$bterm getNet]]
    }
  }
} else {
  set chain_end_ports {}
  set starts {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_pad_adc_data(\d+)\.} [$inst getName] -> k] && $k < 4} {
      lappend starts [list $k [$inst getName]/p2c [[$inst findITerm p2c] getNet]]
    }
  }
}

# CHAIN WALK
set chained {}
foreach start [lsort -integer -index 0 $starts] {
  lassign $start k start_name net
  set flops 0
  set top 0
  set latches 0
  set through {}
  set end ""

  # The chip's scan input reaches its first scan input through the test-mode
  # gate.
  if {$level ne "lane_pair"} {
    set first {}
    foreach iterm [combinational_reach $net forward 12] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || [dict exists $partition_chains [[[$iterm getInst] getMaster] getName] $pin]} {
        lappend first $iterm
      }
    }
    if {[llength $first] != 1} {
      fail_chain $k "$start_name reaches [llength $first] scan inputs, not 1"
      continue
    }
    set net [[lindex $first 0] getNet]
  }

  while {$end eq ""} {
    set next [scan_successors $net]
    if {[llength $next] == 0} {
      set end none
      break
    }
    if {[llength $next] > 1} {
      set end fork
      break
    }
    lassign [lindex $next 0] kind object passed
    incr latches $passed
    switch $kind {
      flop {
        if {[lsearch -exact $chained $object] >= 0} {
          set end loop
          break
        }
        lappend chained $object
        incr flops
        incr top
        set net [[$object findITerm Q] getNet]
      }
      partition {
        set name [[$object getInst] getName]
        lassign [dict get $partition_chains [[[$object getInst] getMaster] getName] [[$object getMTerm] getName]] out length
        incr flops $length
        lappend through "$name/[[$object getMTerm] getName]" $length
        set net [[[$object getInst] findITerm $out] getNet]

        # A chip chain ends in its partition chain and leaves on a science pad.
        if {$level ne "lane_pair" && [llength [scan_successors $net]] == 0} {
          set pads {}
          foreach iterm [combinational_reach $net forward 8] {
            if {[regexp {^u_pad_sci_data\d+\.} [[$iterm getInst] getName]]} {
              lappend pads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
          }
          set end [expr {[llength $pads] == 1 ? [lindex $pads 0] : "pads:[llength $pads]"}]
        }
      }
      port {
        set end [$object getName]
      }
    }
  }
  if {$end in {none fork loop} || [string match pads:* $end]} {
    fail_chain $k "$start_name stops ($end) after $flops flops"
    continue
  }
  puts $output "chain $k $start_name $end flops $flops top $top latches $latches through [list $through]"
}

# SCAN COVERAGE
# Scan flops are every flop but the synchronizer stages, which stay plain.
set scan_total 0
set plain {}
set unchained {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_total
    if {[lsearch -exact $chained $inst] < 0} {
      lappend unchained [$inst getName]
    }
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    lappend plain [$inst getName]
  }
}
puts $output "scan_flops $scan_total chained [llength $chained] plain [llength $plain]"

# Only the synchronizer stages that the flow leaves out of the scan swap may
# stay plain flops.
namespace eval level_setup {
  source flow/$::level/setup.tcl
}
foreach name $plain {
  set synchronizer 0
  foreach pattern $level_setup::scan_exclude {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {!$synchronizer} {
    puts $output "unscanned $name"
  }
}
foreach name [lrange $unchained 0 9] {
  puts $output "unchained $name"
}

# CLOCK GATES
# A test enable must come from the scan enable or test-mode pin through
# logic, never from a tie cell or a floating net.
if {$level eq "lane_pair"} {
  set test_sources {scan_en}
} else {
  set test_sources {u_pad_scan_en.u_cell/p2c u_pad_test_mode.u_cell/p2c}
}
proc test_enable_source {net} {
  if {$net eq "NULL"} {
    return unconnected
  }
  set root $net
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_tie} $master]} {
      return "constant:[$driver getName]"
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      break
    }
    set root [[$driver findITerm A] getNet]
  }
  if {[llength [$root getBTerms]] == 0 && [llength [$root getITerms]] > 0} {
    set driven 0
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
    if {!$driven} {
      return "undriven:[$root getName]"
    }
  }
  # The scan enable reaches a gate through its tree and the delay cells at
  # the tree's root, up to 12 of them, so the search goes 32 cells deep.
  set sources {}
  foreach term [combinational_reach $net backward 32] {
    set name [term_name $term]
    if {[lsearch -exact $::test_sources $name] >= 0} {
      lappend sources $name
    }
  }
  if {[llength $sources] == 0} {
    return unlinked
  }
  return [join [lsort -unique $sources] ,]
}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
    set enable [[$inst findITerm SCE] getNet]
    puts $output "clock_gate [$inst getName] [[$inst getMaster] getName] [net_name $enable] [test_enable_source $enable]"
  } elseif {[lsearch -exact $partitions [[$inst getMaster] getName]] >= 0} {
    set enable [[$inst findITerm scan_en] getNet]
    puts $output "partition_scan_enable [$inst getName] [net_name $enable] [test_enable_source $enable]"
  }
}

puts $output "end structure"
close $output
