# SYNCHRONIZERS
# scan_replace leaves dont_touch flops alone, so the synchronizer flops are
# marked before the swap and stay plain flops, off every chain. A pattern
# that finds no flop is an error, so that a renamed synchronizer cannot be
# swapped unnoticed.
proc hold_synchronizers {patterns} {
  foreach pattern $patterns {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst findITerm CLK] ne "NULL" && [string match $pattern [$inst getName]]} {
        $inst setDoNotTouch 1
        incr found
      }
    }
    if {$found == 0} {
      error "synchronizer pattern $pattern matches no flop"
    }
  }
}

proc release_synchronizers {patterns} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[$inst findITerm CLK] ne "NULL" && [string match $pattern [$inst getName]]} {
        $inst setDoNotTouch 0
      }
    }
  }
}

# CLOCK BRANCHES
# A branch is named by the cell that drives it, found through any buffers
# and inverters: the clock pad, a clock mux or a clock gate.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
      return "[$cell getName]/[[$driver getMTerm] getName]"
    }
    set net [[$cell findITerm A] getNet]
  }
  error "clock of [$inst getName] is more than 64 cells deep"
}

proc find_named_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "net $name not found"
}

# PARTITION CHAINS
# A partition writes the length of each of its chains next to its views.
proc partition_chain_length {iterm} {
  set block_name [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set report [file dirname $::build]/$block_name/scan_chains.txt
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[llength $line] == 5 && [lindex $line 2] eq $pin} {
      return [lindex $line 4]
    }
  }
  error "$report has no chain from $pin"
}

# LOCKUP LATCHES
# A latch open while the launching clock is low holds each bit for half a
# shift period, which covers any skew between two branches of the tree.
proc add_lockup_latch {flop name {location {}}} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_reset_n]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $flop Q ${name}_d]
  if {$location eq {}} {
    set location [inst_centre $flop]
  }
  lassign $location x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [output_net $latch Q ${name}_q]
}

# CHIP CHAINS
# chains is a list of {start end}, where start is the net that brings the
# scan input in and end the partition pin where the chain goes on. The
# first branch named takes an equal share of every chain, since its flops
# lie at the chain inputs. The other branches follow, largest first, each
# in serpentine order, and are cut so that the chains come out equal with
# their partition chains counted. Largest first puts the core clock branch
# next to the first one, which keeps the receiver flops (adc_dco) away from
# the SPI flops (spi_sclk), two clocks that no constraint relates. A lockup
# latch goes wherever a chain changes branch and ahead of the partition.
# Each partition scan input is gated by the net on gate_pin (the test_mode
# pad's core pin), as the RTL gates it, so that the partition reads 0 there
# in operation.
proc stitch_chip_chains {chains scan_enable first_branch input_delay gate_pin report} {
  set flops [scan_flops {}]
  set enable_net [port_net $scan_enable]
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable_net
  }

  set branches [dict create]
  foreach inst $flops {
    dict lappend branches [clock_branch $inst] $inst
  }
  set leading {}
  set others {}
  dict for {branch members} $branches {
    if {[string match $first_branch $branch]} {
      lappend leading {*}[serpentine_order $members]
    } else {
      lappend others [list [llength $members] $branch]
    }
  }
  if {[llength $leading] == 0} {
    error "no scan flop on a branch matching $first_branch"
  }
  set rest {}
  foreach item [lsort -integer -decreasing -index 0 $others] {
    lappend rest {*}[serpentine_order [dict get $branches [lindex $item 1]]]
  }

  # Shares
  set count [llength $chains]
  set total [llength $flops]
  set ends {}
  foreach chain $chains {
    lassign $chain start end
    set start_net [find_named_net $start]
    set end_iterm [end_iterm $end]
    if {[$end_iterm getNet] ne $start_net} {
      error "scan chain end $end is not on net $start"
    }
    lappend ends [list $start_net $end_iterm [partition_chain_length $end_iterm] $start $end]
  }
  set grand $total
  foreach item $ends {
    incr grand [lindex $item 2]
  }
  set shares {}
  set given 0
  for {set k 0} {$k < $count} {incr k} {
    set share [expr {$k == $count - 1 ? $total - $given : ($grand + $count - 1 - $k) / $count - [lindex $ends $k 2]}]
    lappend shares $share
    incr given $share
  }

  # Stitching
  set channel [open $report w]
  set first 0
  set rest_first 0
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $ends $k] start_net end_iterm partition_length start end
    set lead_length [expr {[llength $leading] / $count + ($k < [llength $leading] % $count)}]
    set run [lrange $leading $first [expr {$first + $lead_length - 1}]]
    incr first $lead_length
    set rest_length [expr {[lindex $shares $k] - $lead_length}]
    lappend run {*}[lrange $rest $rest_first [expr {$rest_first + $rest_length - 1}]]
    incr rest_first $rest_length

    $end_iterm disconnect
    set previous $start_net
    lassign [inst_centre [lindex $run 0]] x y
    for {set cell 0} {$cell < $input_delay} {incr cell} {
      set delay [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] scan_in_delay_${k}_$cell]
      [$delay findITerm A] connect $previous
      set previous [output_net $delay X scan_in_delayed_${k}_$cell]
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
    }
    set previous_flop {}
    set latches 0
    set index 0
    foreach inst $run {
      if {$previous_flop ne {}} {
        if {[clock_branch $inst] ne [clock_branch $previous_flop]} {
          set previous [add_lockup_latch $previous_flop scan_lockup_${k}_$latches]
          incr latches
        } else {
          set previous [output_net $previous_flop Q scan_q_${k}_$index]
        }
      }
      [$inst findITerm SCD] connect $previous
      set previous_flop $inst
      incr index
    }
    # The last latch stands just outside the keep-out at the partition pin.
    # It passes the bit at the falling edge, and the partition's budget for
    # the pin counts from there.
    set box [$end_iterm getBBox]
    set edge [[$end_iterm getInst] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clear [ord::microns_to_dbu [expr {$::macro_halo_y + 2.0}]]
    set pin_y [expr {$pin_y - [$edge yMin] < [$edge yMax] - $pin_y ? [$edge yMin] - $clear : [$edge yMax] + $clear}]
    set pin_point [list [expr {([$box xMin] + [$box xMax]) / 2}] $pin_y]
    set last [add_lockup_latch $previous_flop scan_lockup_${k}_$latches $pin_point]
    incr latches
    set gate [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_and2_1] scan_in_gate_$k]
    [$gate findITerm A] connect $last
    [$gate findITerm B] connect [port_net $gate_pin]
    lassign $pin_point x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $end_iterm connect [output_net $gate X scan_in_gated_$k]

    set length [expr {[llength $run] + $partition_length}]
    puts $channel "chain $k $start $end $length top [llength $run] latches $latches"
    puts "scan chain $k: [llength $run] chip flops and $latches lockup latches from $start into $end, $length flops in all"
  }
  close $channel
  global_connect
}

# CHAIN LENGTH
# The report library follows a chain through scan inputs and buffers only.
# The chip's chains also pass lockup latches and end in a partition chain,
# whose length is added, so the summary uses this walk instead.
proc chain_length {start} {
  set end_iterm NULL
  foreach chain $::scan_chains {
    if {[lindex $chain 0] eq $start} {
      set end_iterm [end_iterm [lindex $chain 1]]
    }
  }
  set net [find_named_net $start]
  set length 0
  set seen {}
  while {$net ne "NULL" && [llength $seen] < 100000} {
    set next NULL
    set nets [list $net]
    for {set depth 0} {$depth < 8 && $next eq "NULL" && [llength $nets] > 0} {incr depth} {
      set further {}
      foreach current $nets {
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {$iterm eq $end_iterm} {
            return [expr {$length + [partition_chain_length $iterm]}]
          } elseif {$pin eq "SCD" && $inst ni $seen} {
            incr length
            set next [[$inst findITerm Q] getNet]
          } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
            set next [[$inst findITerm Q] getNet]
          } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate|and2)} [[$inst getMaster] getName]]} {
            lappend further [[$inst findITerm X] getNet]
          }
          if {$next ne "NULL"} {
            lappend seen $inst
            break
          }
        }
        if {$next ne "NULL"} {
          break
        }
      }
      set nets $further
    }
    set net $next
  }
  return $length
}
