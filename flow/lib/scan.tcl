# SCAN FLOP SWAP
# scan_replace crashes on this kit once the power grid exists, so it runs in
# the floorplan stage, before pdngen. It leaves SCD and SCE open.
proc swap_scan_flops {chain_count} {
  set_dft_config -max_chains $chain_count -clock_mixing clock_mix
  scan_replace
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

proc scan_flops {exclude} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend flops $inst
    }
  }
  return $flops
}

# Rows are walked alternately east and west, so each cut of the list is a
# compact patch of the floor and consecutive flops are neighbours.
proc serpentine_order {flops} {
  set row_dbu [ord::microns_to_dbu $::row_height]
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set row [expr {$y / $row_dbu}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain end is a port (scan_in[0]) or an instance pin
# (u_pad_adc_data0.u_cell/p2c, u_pair0/scan_in[0]).
proc end_iterm {name} {
  set split [string last / $name]
  if {$split < 0} {
    return "NULL"
  }
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "scan chain end $name not found"
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set iterm [end_iterm $name]
  if {$iterm ne "NULL"} {
    return [$iterm getNet]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_port_$name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A port that the RTL ties low loses its tie driver, and any tie or buffer
# left without a load goes with it. An instance pin at the end of a chain
# is taken off its net and given a net of its own.
proc free_port_net {name} {
  set iterm [end_iterm $name]
  if {$iterm ne "NULL"} {
    $iterm disconnect
    set net [odb::dbNet_create [ord::get_db_block] scan_end_[regsub -all {[^A-Za-z0-9_]} $name _]]
    $iterm connect $net
    return $net
  }
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]

  # One tie net can serve several tied ports and constant flop inputs once
  # the buffers are gone, so such a port is moved to a net of its own.
  set shared [expr {[llength [$net getBTerms]] > 1}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set shared 1
    }
  }
  if {$shared} {
    $bterm disconnect
    set net [odb::dbNet_create $block scan_end_[regsub -all {[^A-Za-z0-9_]} $name _]]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  return $net
}

proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

# SCAN STITCHING
# chains is a list of {scan_in scan_out} chain ends. The flops are cut into
# as many runs of equal length (within one) as there are chains, in
# serpentine order, and each run is joined Q to SCD between the ports. The
# last Q reaches its port through a buffer next to the last flop.
proc stitch_scan_chains {chains scan_enable exclude report} {
  set block [ord::get_db_block]
  set flops [serpentine_order [scan_flops $exclude]]
  set enable_net [port_net $scan_enable]
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable_net
  }

  set chain_count [llength $chains]
  set total [llength $flops]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
  set channel [open $report w]
  set first 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set length [expr {$total / $chain_count + ($k < $total % $chain_count)}]
    set run [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    lassign [lindex $chains $k] scan_in scan_out

    set previous [port_net $scan_in]
    set index 0
    foreach inst $run {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q scan_q_${k}_$index]
      incr index
    }

    set out_net [free_port_net $scan_out]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [inst_centre [lindex $run end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $channel "chain $k $scan_in $scan_out $length"
    puts "scan chain $k: $scan_in to $scan_out, $length flops"
  }
  close $channel
  global_connect
}
