# SYNCHRONIZERS
# The scan swap is done, and the tree builder refuses dont_touch flops.
release_synchronizers $scan_exclude

# FORWARDED INTERFACES
# The DAC bus, the row strobes and the science stream are timed at their
# pins against forwarded clocks that leave through a divider flop, a buffer
# and a pad of the same kind as the data. Each output flop, and each clock's
# divider flop and buffer, is fixed in the row next to its own pad before
# global placement, so data and clock pass equal wires. A flop that
# synthesis shared between two pads (dac_load and row_advance) is copied
# first, since the two pads stand at opposite ends of the north side.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# The row that holds a point, and a site-aligned x inside it.
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

proc fix_in_row {inst x y} {
  set row [row_at $x $y]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + round(double($x - $origin) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# The copy must keep its own state. The shared flop holds its value through
# a feedback path from its own output, so the gates of that path are copied
# too and read the copy's output. A copy that read the original's output
# would be equal only from reset, which an equivalence proof from matching
# start states cannot show.
proc feedback_cone {flop} {
  set q_net [[$flop findITerm Q] getNet]
  set cone {}
  set seen {}
  set todo [list [[$flop findITerm D] getNet]]
  set order {}
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock] || [[$driver getMaster] isPad]} {
      continue
    }
    lappend order $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend todo [$iterm getNet]
      }
    }
  }
  # A gate belongs to the cone when one of its inputs is the flop's output
  # or the output of another gate of the cone.
  set changed 1
  while {$changed} {
    set changed 0
    foreach gate $order {
      if {$gate in $cone} {
        continue
      }
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
          set driver [net_driver_or_none $net]
          if {$net eq $q_net || ($driver ne "NULL" && $driver in $cone)} {
            lappend cone $gate
            set changed 1
            break
          }
        }
      }
    }
  }
  return $cone
}

proc net_driver_or_none {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc copy_flop {flop name} {
  set block [ord::get_db_block]
  set q_net [[$flop findITerm Q] getNet]
  set copy_net [odb::dbNet_create $block $name]
  set cone [feedback_cone $flop]
  set renamed [dict create $q_net $copy_net]
  foreach gate $cone {
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set renamed [$iterm getNet] [odb::dbNet_create $block ${name}_[$gate getName]_out]
      }
    }
  }
  foreach gate $cone {
    set twin [odb::dbInst_create $block [$gate getMaster] ${name}_[$gate getName]]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect [expr {[dict exists $renamed $net] ? [dict get $renamed $net] : $net}]
      }
    }
  }
  set copy [odb::dbInst_create $block [$flop getMaster] ${name}_reg]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [expr {[dict exists $renamed $net] ? [dict get $renamed $net] : $net}]
    }
  }
  [$copy findITerm Q] connect $copy_net
  puts "copied [$flop getName] as [$copy getName] with [llength $cone] feedback gates"
  return $copy_net
}

set forwarded [ports_matching $forwarded_ports]
set claimed {}
foreach port $forwarded {
  set c2p [[pad_on_port $port] findITerm c2p]
  set net [$c2p getNet]
  if {[lsearch -exact $claimed $net] < 0} {
    lappend claimed $net
    continue
  }
  set flop [net_driver $net]
  if {[$flop findITerm CLK] eq "NULL"} {
    error "pads on net [$net getName] share a driver that is not a flop"
  }
  set copy_net [copy_flop $flop ${port}_out]
  $c2p disconnect
  $c2p connect $copy_net
}

set anchored {}
foreach port $forwarded {
  set pad [pad_on_port $port]
  set c2p [$pad findITerm c2p]
  set side [edge_side [$pad getBBox] $die]
  lassign [inst_centre $pad] pad_x pad_y
  set cells [output_cells $port]

  # The first cell faces the pad, the second stands behind it.
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  if {$side eq "top"} {
    set x [expr {$pad_x + $width / 2}]
    set y [expr {[$core yMax] - 1}]
  } elseif {$side eq "right"} {
    set x [$core xMax]
    set y $pad_y
  } else {
    error "forwarded port $port is on the $side side"
  }
  foreach inst $cells {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    fix_in_row $inst $x $y
    lappend anchored $inst
  }
  puts "port $port: [lmap inst $cells {$inst getName}] fixed next to [$pad getName]"
}

# The clock buffers keep the dont_touch that saved them from buffer removal,
# so that repair cannot take them from under their generated clocks. Global
# connection skips such cells, so the mark is lifted while it runs.
foreach port $forwarded {
  set driver [net_driver [[[pad_on_port $port] findITerm c2p] getNet]]
  if {[$driver isDoNotTouch]} {
    $driver setDoNotTouch 0
    global_connect
    $driver setDoNotTouch 1
  }
}

# GLOBAL PLACEMENT
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding \
  -routability_driven
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
stitch_chip_chains $scan_chains $scan_enable_port $scan_first_branch $scan_input_delay u_pad_test_mode.u_cell/p2c \
  $build/scan_chains.txt

# TIE-HIGH CELLS
# One tie-high cell held the SRAMs' mask pins and the flops without a reset,
# and the SRAM pins saw a 1.1 ns edge in the trial run. The chip has room for
# a tie cell beside each pin.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# TEST PIN TREES
# Repair leaves scan_en and test_mode alone while the constraints hold them
# by case analysis, and scan_en alone reaches about 1,300 pins, which then
# switch with an 89 ns edge in shift. Repair builds their trees with the case
# analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(SDC_FILE)
detailed_placement
global_connect

