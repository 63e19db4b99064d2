#!/usr/bin/env tclsh

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# SUMMARY
if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: floorplan_check.tcl LEVEL SUMMARY \[PARTITION_STRUCTURE\]"
  exit 2
}
lassign $argv level summary partition_structure
if {$level eq "kimbolton" && [llength $argv] != 3} {
  puts stderr "floorplan check: kimbolton needs the partition's structure figures"
  exit 2
}
if {![file readable $summary]} {
  puts stderr "floorplan check: cannot read $summary"
  exit 2
}
set macros {}
set pads {}
set pins {}
set chains {}
set tracks {}
set channel [open $summary]
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  set words [split [regsub -all { +} [string trim $line] " "] " "]
  set rest [lrange $words 1 end]
  switch -- [lindex $words 0] {
    level - stage - keepout_cells - cells - cell_area - macro_area - utilisation - density {
      set fact([lindex $words 0]) [lindex $rest 0]
    }
    die - core - halo - signal_layers {
      set fact([lindex $words 0]) $rest
    }
    tracks {
      dict set tracks [lindex $rest 0] [lrange $rest 1 end]
    }
    macro {
      dict set macros [lindex $rest 0] [lrange $rest 1 end]
    }
    pad {
      dict set pads [lindex $rest 0] [lrange $rest 1 end]
    }
    pin {
      dict set pins [lindex $rest 0] [lindex $rest 1]
    }
    scan_chain {
      dict set chains [lindex $rest 0] [lindex $rest 1]
    }
    default {
      puts stderr "floorplan check: unknown line in $summary: $line"
      exit 2
    }
  }
}
close $channel
foreach key {level stage die core halo signal_layers keepout_cells cells density utilisation} {
  if {![info exists fact($key)]} {
    puts stderr "floorplan check: $summary has no $key"
    exit 2
  }
}
if {$fact(level) ne $level} {
  puts stderr "floorplan check: $summary is for $fact(level), not $level"
  exit 2
}
lassign $fact(die) die_x0 die_y0 die_x1 die_y1
lassign $fact(core) core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

proc macro_matching {pattern} {
  set found {}
  dict for {name info} $::macros {
    if {[string match $pattern $name]} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    fail "macro $pattern: [llength $found] matches"
    return {}
  }
  return [dict get $::macros [lindex $found 0]]
}

proc check_orientation {pattern orientation} {
  set info [macro_matching $pattern]
  if {$info ne {} && [lindex $info 1] ne $orientation} {
    fail "macro $pattern is [lindex $info 1], planned $orientation"
  }
  return $info
}

proc bottom {info} {
  return [lindex $info 3]
}

proc top {info} {
  return [lindex $info 5]
}

# COMMON RULES
if {[lindex $fact(signal_layers) 0] ne "Metal2" || [lindex $fact(signal_layers) 1] ne "Metal5"} {
  fail "signal layers $fact(signal_layers), planned Metal2 to Metal5"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {![dict exists $tracks $layer]} {
    fail "no tracks on $layer"
  } elseif {![near [lindex [dict get $tracks $layer] 0] 0.48 0.001] || ![near [lindex [dict get $tracks $layer] 1] 0.42 0.001]} {
    fail "tracks on $layer are [dict get $tracks $layer], planned 0.48 by 0.42"
  }
}
# Global placement is not legal yet and may leave a few cells across a
# keep-out edge, so it is allowed one cell in a thousand.
set allowed [expr {$fact(stage) eq "place_global" ? int($fact(cells)) / 1000 : 0}]
if {$fact(keepout_cells) > $allowed} {
  fail "$fact(keepout_cells) cells inside a macro keep-out, $allowed allowed at $fact(stage)"
}
if {[lindex $fact(halo) 0] < 5.0 || [lindex $fact(halo) 1] < 5.0} {
  fail "macro halo $fact(halo) is under 5 um"
}
dict for {name side} $pins {
  if {$side eq "unplaced"} {
    fail "port $name is not placed"
  }
}

# Every chain must lie within 10% of the mean length.
proc check_chains {count} {
  if {[dict size $::chains] != $count} {
    fail "[dict size $::chains] scan chains, planned $count"
    return
  }
  set total 0
  dict for {k length} $::chains {
    incr total $length
  }
  set mean [expr {double($total) / $count}]
  if {$mean == 0} {
    fail "scan chains are empty"
    return
  }
  dict for {k length} $::chains {
    if {abs($length - $mean) > 0.1 * $mean} {
      fail "scan chain $k has $length flops against a mean of $mean"
    }
  }
}

# PARTITION CONTENT
# The chip counts each partition copy with the cells and SRAMs inside it, as
# the targets check does. The flow record's utilisation takes the area that
# the partition's timing view gives, and a view written from the routed
# partition counts its fill cells there too (a tenth of the partition's
# core), which the chip's own cells never count. So the chip is judged on
# the partition's structure figures from the database its views come from:
# row cells (antenna diodes included) and SRAMs, fill and decap left out.
proc partition_content {file} {
  if {![file readable $file]} {
    puts stderr "floorplan check: cannot read $file"
    exit 2
  }
  set known {level core partition cells antenna fill macros chain chain_error scan_flops unchained unscanned
    clock_gate partition_scan_enable end}
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines end 0] ne "end"} {
    puts stderr "floorplan check: $file is not complete"
    exit 2
  }
  foreach line $lines {
    set key [lindex $line 0]
    if {$key ni $known} {
      puts stderr "floorplan check: unknown line in $file: $line"
      exit 2
    }
    lappend found($key) $line
  }
  foreach key {level cells macros} {
    if {![info exists found($key)] || [llength $found($key)] != 1} {
      puts stderr "floorplan check: $file needs one $key line"
      exit 2
    }
  }
  if {[lindex $found(level) 0 1] ne "lane_pair"} {
    puts stderr "floorplan check: $file is for [lindex $found(level) 0 1], not lane_pair"
    exit 2
  }
  return [expr {[lindex $found(cells) 0 2] + [lindex $found(macros) 0 2]}]
}

# DENSITY
# The partition's cells start at 53% of the area that its SRAMs leave free,
# and the chip's cells of both levels with all SRAMs at 53% of its core.
# Repair and scan may add up to 17 points by the end of placement.
if {$level eq "kimbolton"} {
  set measure content
  set content_area $fact(cell_area)
  set copies 0
  set partition_area [partition_content $partition_structure]
  dict for {name info} $macros {
    if {[lindex $info 0] eq "lane_pair"} {
      incr copies
      set content_area [expr {$content_area + $partition_area}]
    } else {
      lassign [lrange $info 2 5] x0 y0 x1 y1
      set content_area [expr {$content_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  if {$copies != 2} {
    fail "$copies partition copies, planned 2"
  }
  set fact(content) [format %.2f [expr {100.0 * $content_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]
  puts [format "floorplan check: kimbolton content %.2f%% (%.0f um2 of cells and SRAMs, %d partition copies at %.0f um2 each); the flow record's utilisation %.2f%% counts the partition views' area" \
    $fact(content) $content_area $copies $partition_area $fact(utilisation)]
} else {
  set measure density
}
set window [dict get {floorplan {45 61} place_global {45 70} place {45 70}} $fact(stage)]
if {$fact($measure) < [lindex $window 0] || $fact($measure) > [lindex $window 1]} {
  fail "$measure $fact($measure)% outside [join $window { to }]% at $fact(stage)"
}

# LANE PAIR
if {$level eq "lane_pair"} {
  if {![near $die_width 1108.8 1] || ![near $die_height 499 4]} {
    fail "outline $die_width by $die_height, planned 1108.8 by 499"
  }
  if {[dict size $macros] != 3} {
    fail "[dict size $macros] macros, planned 3"
  }
  set gain [check_orientation u_gain_ram* MX]
  set int0 [check_orientation u_int0_ram* R0]
  set int1 [check_orientation u_int1_ram* MX]
  if {$gain ne {} && $int0 ne {} && $int1 ne {}} {
    if {!([top $int1] < [bottom $int0] && [bottom $int0] < [bottom $gain])} {
      fail "macros out of the planned order south to north: u_int1_ram, u_int0_ram, u_gain_ram"
    }
    if {![near [top $int0] [bottom $gain] 0.5]} {
      fail "u_int0_ram and u_gain_ram are not back to back"
    }
    foreach info [list $gain $int0 $int1] {
      set west [expr {[lindex $info 2] - $core_x0}]
      set east [expr {$core_x1 - [lindex $info 4]}]
      if {$west < 120 || $east < 120 || abs($west - $east) > 2} {
        fail "macro passages $west and $east um, planned about 130 at both ends"
      }
    }
  }
  dict for {name side} $pins {
    if {$side ne "top" && $side ne "unplaced"} {
      fail "port $name on the $side edge, planned on the pin strip edge"
    }
  }
  check_chains 2
}

# CHIP
if {$level eq "kimbolton"} {
  if {abs($die_width - $die_height) > 1} {
    fail "die $die_width by $die_height is not square"
  }
  foreach {low high} [list $die_x0 $core_x0 $core_x1 $die_x1 $die_y0 $core_y0 $core_y1 $die_y1] {
    if {$high - $low < 345 || $high - $low > 349} {
      fail "ring between core and die is [expr {$high - $low}] um, planned 345 rounded up to the grid"
    }
  }
  set per_side {}
  dict for {name info} $pads {
    if {[lindex $info 0] ne "sg13g2_Corner"} {
      dict incr per_side [lindex $info 1]
    }
  }
  foreach side {left right top bottom} {
    if {![dict exists $per_side $side] || [dict get $per_side $side] != 16} {
      fail "side $side has [expr {[dict exists $per_side $side] ? [dict get $per_side $side] : 0}] pads, planned 16"
    }
  }

  # Pads along one side in order, by their lower left corner.
  proc side_order {side} {
    set list {}
    dict for {name info} $::pads {
      if {[lindex $info 1] eq $side && [lindex $info 0] ne "sg13g2_Corner"} {
        set key [expr {$side in {left right} ? [lindex $info 3] : [lindex $info 2]}]
        lappend list [list $key $name [lindex $info 0]]
      }
    }
    return [lsort -real -index 0 $list]
  }
  set south [side_order bottom]
  set index [lsearch -glob -index 1 $south u_pad_clk*]
  if {$index < 1 || $index > 14} {
    fail "clock pad not inside the south side"
  } else {
    set neighbours [lsort [list [lindex $south [expr {$index - 1}] 2] [lindex $south [expr {$index + 1}] 2]]]
    if {$neighbours ne {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
      fail "clock pad stands between $neighbours, planned a VDD and VSS pair"
    }
    if {abs($index - 7.5) > 1} {
      fail "clock pad at south position $index, planned mid-side"
    }
  }
  set west [side_order left]
  set dco [lsearch -glob -index 1 $west u_pad_adc_dco*]
  set below 0
  set above 0
  foreach item $west {
    if {[string match u_pad_adc_data* [lindex $item 1]]} {
      if {[lsearch -exact $west $item] < $dco} {
        incr below
      } else {
        incr above
      }
    }
  }
  if {$dco < 0 || $below != 4 || $above != 4} {
    fail "adc_dco pad not in the middle of the eight data pads ($below below, $above above)"
  }

  set pair1 [check_orientation u_pair1 R0]
  set pair0 [check_orientation u_pair0 MX]
  set sci [check_orientation *u_sci_ram* MX]
  set code [macro_matching *u_code_ram*]
  if {$pair1 ne {} && $pair0 ne {} && $sci ne {} && $code ne {}} {
    if {!([top $pair1] <= [bottom $code] && [top $code] <= [bottom $pair0] && [top $pair0] <= [bottom $sci])} {
      fail "bands out of the planned order south to north: u_pair1, middle band, u_pair0, u_sci_ram"
    }
  }
  if {[dict size $chains] > 0} {
    check_chains 4
  }
}

# VERDICT
if {[llength $failures] > 0} {
  foreach message $failures {
    puts "FAIL $message"
  }
  puts "floorplan check: $level $fact(stage): [llength $failures] failed"
  exit 1
}
puts "floorplan check: $level $fact(stage): all targets met"
