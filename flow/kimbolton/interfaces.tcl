# PADS AND THEIR CELLS
proc pad_on_port {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# The cell that drives an output pad and, when that is a buffer or a mux,
# the flop behind it.
proc output_cells {port} {
  set cells [list [net_driver [[[pad_on_port $port] findITerm c2p] getNet]]]
  if {[[lindex $cells 0] findITerm CLK] ne "NULL"} {
    return $cells
  }
  foreach iterm [[lindex $cells 0] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [net_driver [$iterm getNet]]
      if {[$source findITerm CLK] ne "NULL"} {
        return [lappend cells $source]
      }
    }
  }
  error "output $port is not launched by a flop"
}

# OUTPUT LOAD DIODES
# A diode beside each gate that a partition output drives. The stricter
# reading of the kit's antenna deck found gates on these nets at ratios up to
# 441 in run full-7, which had none, and it counts the partition's driver
# diffusion less than the router does. OUTPUT_LOAD_DIODES=0
# leaves them out, which gives the chip another placement. Timing repair
# puts new gates on these nets, and in run full-13 a hold cell that it added
# on sci_words[54] read 503.6 on Metal2, so the step runs again after repair
# and in each routed repair round (level_edits_after_repair), and a gate
# that has its diode keeps it.
proc add_output_load_diodes {} {
  if {!([info exists ::env(OUTPUT_LOAD_DIODES)] && $::env(OUTPUT_LOAD_DIODES))} {
    return
  }
  set block [ord::get_db_block]
  set count 0
  set first [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] output_load_diode_*]]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(BLOCKS) [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal] || [[$load getInst] isBlock] ||
            [[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          continue
        }
        if {[has_near_diode $net $load]} {
          continue
        }
        set box [$load getBBox]
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] \
          output_load_diode_[expr {$first + $count}]]
        [$diode findITerm A] connect $net
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        incr count
      }
    }
  }
  puts "partition output load diodes $count"
  return $count
}

# A diode on the net within 10 um of the load pin.
proc has_near_diode {net load} {
  set box [$load getBBox]
  set reach [ord::microns_to_dbu 10.0]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[[$cell getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    set diode [$cell getBBox]
    if {abs([$diode xMin] - [$box xMin]) + abs([$diode yMin] - [$box yMin]) <= $reach} {
      return 1
    }
  }
  return 0
}

proc level_edits_after_repair {} {
  add_output_load_diodes
}
