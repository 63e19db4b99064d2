proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK ROOT
# The clock pin enters through its pad, so the tree starts on the pad's core
# side (clk_in).
set block [ord::get_db_block]
set clock_root NULL
foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set clock_root [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$clock_root eq "NULL"} {
  error "clock port $clock_port reaches no input pad"
}

# The pad's input cell is weak and drove the wire to the root of the tree
# with a 1 ns edge at the slow corner. A strong buffer beside the pad takes
# every load off it and drives that wire instead.
set pad_driver [net_driver $clock_root]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_root_buffer]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach iterm [$clock_root getITerms] {
  if {[$iterm getInst] ne $pad_driver} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root_buffer findITerm A] connect $clock_root
[$root_buffer findITerm X] connect $root_net
lassign [pin_point [$pad_driver findITerm p2c]] pad_x pad_y
$root_buffer setLocation $pad_x [expr {[[$block getCoreArea] yMin] + 1}]
$root_buffer setPlacementStatus PLACED
set clock_root $root_net

# SINKS TAPPED AFTER THE TREE
# Four kinds of sink leave the root before the tree is built and are hung
# on it afterwards, each at an arrival of its own:
# - SRAM clock pins, 0.7 ns ahead of the registers around them, because
#   SRAM input hold reaches 0.99 ns against 0.41 ns of clock-to-Q
# - the partitions' clock pins, at the root, with the chip's own tree
#   delayed to meet them (below)
# - the output flops and divider flop of each forwarded interface, on a
#   small tree of their own at the mean arrival, so that the flops of one
#   interface stay within a few tens of ps of each other
set sram_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    foreach pin {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] eq $clock_root} {
        lappend sram_pins $iterm
      }
    }
  } elseif {[lsearch -exact $::env(BLOCKS) [$master getName]] >= 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $clock_root} {
        lappend partition_pins $iterm
      }
    }
  }
}

set interfaces {}
foreach port [ports_matching $forwarded_ports] {
  set side [edge_side [[pad_on_port $port] getBBox] [$block getDieArea]]
  set clock_pin [[lindex [output_cells $port] end] findITerm CLK]
  if {[$clock_pin getNet] ne $clock_root} {
    error "forwarded port $port is not launched on the tree of $clock_port"
  }
  if {![dict exists $interfaces $side] || [lsearch -exact [dict get $interfaces $side] $clock_pin] < 0} {
    dict lappend interfaces $side $clock_pin
  }
}

# - the clk inputs of the clock muxes, which give the receiver and SPI
#   flops clk in scan mode, at the root, so that those flops arrive with the
#   chip's registers in that mode (below)
set mux_pins {}
foreach iterm [$clock_root getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_mux2_1"} {
    lappend mux_pins $iterm
  }
}

foreach iterm [concat $sram_pins $partition_pins {*}[dict values $interfaces] $mux_pins] {
  $iterm disconnect
}

# CLOCK GATES
# Global placement leaves a gate beside its enable logic, which put the
# frame writer's gate about 800 um from its registers. Each gate is moved to
# the centre of its registers, so that its own tree starts at the gate. It
# stays on the root for the tree builder, which then builds that tree, and
# is tapped again afterwards like the sinks above.
set gates {}
foreach iterm [$clock_root getITerms] {
  set gate [$iterm getInst]
  if {[$gate findITerm GCLK] eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [inst_centre [$load getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  $gate setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  $gate setPlacementStatus PLACED
  lappend gates $gate
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets as well, so leaf clusters
# stay at 8 sinks. The chip's registers are sparse, so clusters may span
# 100 um and the trunk is buffered every 200 um. Against the partition's
# settings (60 and 100 um), that took the mean insertion from 3.0 to 2.4 ns
# at the slow corner and about 190 buffers out of the tree. The frame
# writer's registers spread over the north band, and its gated tree then
# drove one leaf over 700 um of wire with a 218 ps edge at the typical
# corner, so long clock wires get repeaters.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 -apply_ndr none -dont_use_dummy_load -repair_clock_nets

# TAPS
estimate_parasitics -placement
set_propagated_clock [get_clocks clk]

proc clock_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# The nets of the tree below the root, through its buffers.
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# Registers on the tree, and optionally those behind its clock gates, as
# opposed to the ones behind the clock muxes.
proc tree_registers {pad_pin {gated 0}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![[$inst getMaster] isCore]} {
      continue
    }
    set branch [clock_branch $inst]
    if {$branch eq $pad_pin || ($gated && [string match */GCLK $branch])} {
      lappend found $clock_pin
    }
  }
  return $found
}

proc new_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Groups of up to eight sinks in a line get a buffer each, and a second
# buffer drives the groups when there is more than one.
proc build_tap {sinks name} {
  set points {}
  foreach iterm $sinks {
    lappend points [list {*}[pin_point $iterm] $iterm]
  }
  lassign [lindex $points 0] x0 y0
  set spread_x 0
  set spread_y 0
  foreach point $points {
    set spread_x [expr {max($spread_x, abs([lindex $point 0] - $x0))}]
    set spread_y [expr {max($spread_y, abs([lindex $point 1] - $y0))}]
  }
  set points [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $points]
  set group_count [expr {([llength $points] + 7) / 8}]
  set size [expr {([llength $points] + $group_count - 1) / $group_count}]
  set leaves {}
  for {set g 0} {$g < $group_count} {incr g} {
    set group [lrange $points [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set leaf [new_buffer sg13g2_buf_8 ${name}_$g [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    foreach point $group {
      [lindex $point 2] connect [[$leaf findITerm X] getNet]
    }
    lappend leaves $leaf
  }
  if {[llength $leaves] == 1} {
    return [[lindex $leaves 0] findITerm A]
  }
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lassign [inst_centre $leaf] x y
    incr sum_x $x
    incr sum_y $y
  }
  set top [new_buffer sg13g2_buf_16 ${name}_root [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]]
  foreach leaf $leaves {
    [$leaf findITerm A] connect [[$top findITerm X] getNet]
  }
  return [$top findITerm A]
}

# The tap input is first put on the root to learn the delay down to its
# sinks. The six tree nets whose arrival plus that delay come nearest the
# target are then tried in turn, and the best one measured is kept.
proc choose_tap {input sinks target root} {
  $input connect $root
  estimate_parasitics -placement
  set below [expr {[mean_arrival $sinks] - [clock_arrival $input]}]
  set ranked [list [list [expr {abs([clock_arrival $input] + $below - $target)}] $root]]
  foreach net [lrange [tree_nets $root] 1 end] {
    set driver [driver_iterm $net]
    if {![string match tap_* [[$driver getInst] getName]]} {
      lappend ranked [list [expr {abs([clock_arrival $driver] + $below - $target)}] $net]
    }
  }
  set best $root
  set best_error ""
  foreach item [lrange [lsort -real -index 0 $ranked] 0 5] {
    $input disconnect
    $input connect [lindex $item 1]
    estimate_parasitics -placement
    set error [expr {abs([mean_arrival $sinks] - $target)}]
    if {$best_error eq "" || $error < $best_error} {
      set best [lindex $item 1]
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best

  # The size of the first buffer trims what the choice of net leaves.
  set buffer [$input getInst]
  set best_master [$buffer getMaster]
  set sizes [expr {[string match tap_* [$buffer getName]] ? {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} : {}}]
  foreach name $sizes {
    $buffer swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set error [expr {abs([mean_arrival $sinks] - $target)}]
    if {$error < $best_error} {
      set best_master [$buffer getMaster]
      set best_error $error
    }
  }
  $buffer swapMaster $best_master
  estimate_parasitics -placement
  return $best
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# GATED TREES
# The tree builder left the leaf buffers of the frame writer's gated tree
# up to 800 um from their registers, beside the tree's middle, and those
# leaves drove 0.22 ns edges at the typical corner before routing (167 ps
# after it in run full-2). Every buffer below a clock gate is moved to the
# centre of its loads, leaves first.
foreach gate $gates {
  set nets [tree_nets [[$gate findITerm GCLK] getNet]]
  foreach net [lreverse [lrange $nets 1 end]] {
    set buffer [[driver_iterm $net] getInst]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [inst_centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    $buffer setLocation [expr {$sum_x / $loads - [[$buffer getMaster] getWidth] / 2}] \
      [expr {$sum_y / $loads - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
  }
  puts "gate [$gate getName]: [expr {[llength $nets] - 1}] buffers moved to their loads"
}

set pad_pin [$pad_driver getName]/p2c
set registers [tree_registers $pad_pin]
set register_mean [mean_arrival $registers]
puts [format "tree: %d registers, mean arrival %.3f ns" [llength $registers] $register_mean]

# PARTITIONS AND ROOT DELAY
# Each partition's clock pin is tapped at the root, the earliest point, and
# its registers still come about 1.6 ns later (their mean arrival is
# written beside the partition's slow view). In flat timing of run full-6
# the chip's registers came 0.46 ns before the partitions' on average at the
# slow corner, which every path out of a partition lost. Buffers between
# the root and the chip's tree therefore delay the chip's registers until
# both means meet. Gates, forwarded flops
# and SRAMs are tapped afterwards against the delayed mean.
proc partition_mean_insertion {name} {
  set file [file rootname [view_file $name lib slow]].clock
  set channel [open $file]
  set line [gets $channel]
  close $channel
  if {![regexp {registers (\d+) mean ([-0-9.]+)} $line -> count mean]} {
    error "no mean clock arrival in $file"
  }
  return $mean
}

set root_loads {}
foreach iterm [$clock_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
  }
}

set partition_means {}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set input [build_tap [list $iterm] tap_[$inst getName]]
  $input connect $clock_root
  lappend partition_means [list $iterm [partition_mean_insertion [[$inst getMaster] getName]]]
}
# The root net sheds most of its load with the first buffer, which moves
# the partitions' pins earlier, so their mean is measured again each time.
proc partition_register_mean {partition_means} {
  set sum 0.0
  foreach item $partition_means {
    lassign $item iterm insertion
    set sum [expr {$sum + [clock_arrival $iterm] + $insertion}]
  }
  return [expr {$sum / [llength $partition_means]}]
}

estimate_parasitics -placement
lassign [inst_centre [net_driver $clock_root]] root_x root_y
set delay_head NULL
set stages 0
while {$register_mean < [partition_register_mean $partition_means] - 0.05 && $stages < 24} {
  set master [expr {$stages == 0 ? "sg13g2_buf_16" : "sg13g2_buf_2"}]
  set buffer [new_buffer $master clock_delay_$stages [expr {$root_x + $stages * [ord::microns_to_dbu 6.0]}] \
    [expr {$root_y + [ord::microns_to_dbu 12.0]}]]
  set output [[$buffer findITerm X] getNet]
  if {$delay_head eq "NULL"} {
    foreach iterm $root_loads {
      $iterm disconnect
      $iterm connect $output
    }
  } else {
    $delay_head disconnect
    $delay_head connect $output
  }
  [$buffer findITerm A] connect $clock_root
  set delay_head [$buffer findITerm A]
  incr stages
  estimate_parasitics -placement
  set register_mean [mean_arrival $registers]
}
puts [format "root delay: %d buffers, chip registers at %.3f ns against the partitions' %.3f ns" \
  $stages $register_mean [partition_register_mean $partition_means]]
foreach item $partition_means {
  lassign $item iterm insertion
  puts [format "partition %s: clock pin at %.3f ns, registers at %.3f ns" [[$iterm getInst] getName] \
    [clock_arrival $iterm] [expr {[clock_arrival $iterm] + $insertion}]]
}

# Gates
foreach gate $gates {
  set gated {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [clock_branch $inst] eq "[$gate getName]/GCLK"} {
      lappend gated [$inst findITerm CLK]
    }
  }
  set input [$gate findITerm CLK]
  $input disconnect
  set net [choose_tap $input $gated $register_mean $clock_root]
  puts [format "gate %s from %s, %d registers at %.3f ns" [$gate getName] [$net getName] [llength $gated] [mean_arrival $gated]]
}
set clocked [tree_registers $pad_pin 1]

# Forwarded interfaces
dict for {side sinks} $interfaces {
  set input [build_tap $sinks tap_forwarded_$side]
  set net [choose_tap $input $sinks $register_mean $clock_root]
  set arrivals [lmap iterm $sinks {clock_arrival $iterm}]
  puts [format "forwarded flops on the %s side from %s: %.3f to %.3f ns" $side [$net getName] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# SRAMs
set sram_lead 0.7
set reach [ord::microns_to_dbu 150.0]
set macros {}
foreach iterm $sram_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
dict for {name pins} $macros {
  lassign [pin_point [lindex $pins 0]] pin_x pin_y
  set near {}
  foreach iterm $clocked {
    lassign [inst_centre [$iterm getInst]] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
      lappend near $iterm
    }
  }
  if {[llength $near] == 0} {
    error "no register on the tree within reach of $name"
  }
  set local_mean [mean_arrival $near]
  set input [build_tap $pins tap_[string map {. _} $name]]
  set net [choose_tap $input $pins [expr {$local_mean - $sram_lead}] $clock_root]
  puts [format "sram %s from %s, %.3f ns ahead of %d registers" $name [$net getName] \
    [expr {$local_mean - [mean_arrival $pins]}] [llength $near]]
}

# CLOCK MUXES
# In scan mode the muxes pass clk to the receiver and SPI flops. With the
# muxes' clk inputs left in the tree in run full-13, the receiver's flops
# came 0.55 ns after the chip's registers at the fast corner (1.91 against
# 1.36 ns): removal from rst_n into the receiver's reset synchronizer
# missed by 0.22 ns in that mode, and the delay cells that scan-mode hold
# put on the ADC data inputs left them 0.05 ns of setup in operation. Each
# mux's clk input gets a tap of its own, chosen with test_mode held at 1 so
# that the registers behind the mux arrive at the chip's register mean.
set test_port [get_ports test_mode]
set_case_analysis 1 $test_port
foreach iterm $mux_pins {
  set mux [$iterm getInst]
  set behind [tree_registers "[$mux getName]/X"]
  if {[llength $behind] == 0} {
    error "no register behind clock mux [$mux getName]"
  }
  set input [build_tap [list $iterm] tap_[string map {. _} [$mux getName]]]
  set net [choose_tap $input $behind $register_mean $clock_root]
  puts [format "clock mux %s from %s, %d registers at %.3f ns in scan mode" [$mux getName] [$net getName] \
    [llength $behind] [mean_arrival $behind]]
}
set_case_analysis 0 $test_port

# REGISTERS OFF THE LEAVES
# The tree builder treats a latch enable as a plain load, and in run full-1
# left one on a trunk net with a 0.40 ns edge at the typical corner, which
# slowed every buffer on that net. It also leaves single flops on trunk
# nets and on leaves far from their buffer: in run full-13 the DAC's
# first_half_reg hung on a level-5 net 1,000 um long with a 515 ps edge at
# the typical corner, a receiver flop on a repeater net had 359 ps, and two
# flops of the frame writer's gated tree stood 700 um from their leaf buffer
# (190 and 165 ps). A lockup latch there had been moved onto a leaf of
# eight flops, which then drove nine loads against the kit's limit of
# eight. So each latch or flop that is not on a leaf (a net that drives no
# tree buffer), whose leaf has more than eight loads, or that stands more
# than 250 um from its net's driver moves to the leaf with fewer than eight
# loads whose driver is nearest to it and within 250 um: first among the
# leaves below its net, then among the leaves of its whole tree. Where there
# is none, it gets a leaf buffer of its own beside it, on the net it is on,
# or for a crowded leaf on the net above. In a trial of release 2.0 without
# the bound below its net, a receiver flop went to a leaf 1,150 um away and
# had a 339 ps edge. Registers on the taps above stay.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc register_leaf {net} {
  if {[drives_buffers $net] || [driver_iterm $net] eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([$inst findITerm Q] ne "NULL")} {
      return 1
    }
  }
  return 0
}

# The net at the top of a register's tree: up through buffers to the first
# net whose driver is not a buffer (a clock gate, a mux or the pad).
proc tree_top {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "clock net [$net getName] is more than 64 buffers deep"
}

proc distance_to_driver {net x y} {
  lassign [pin_point [driver_iterm $net]] driver_x driver_y
  return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}

proc nearest_leaf {candidates net x y reach} {
  set best NULL
  set best_distance 0
  foreach candidate $candidates {
    if {$candidate eq $net || ![register_leaf $candidate] || [net_loads $candidate] >= 8 ||
        [string match tap_* [[[driver_iterm $candidate] getInst] getName]]} {
      continue
    }
    set distance [distance_to_driver $candidate $x $y]
    if {($reach == 0 || $distance <= $reach) && ($best eq "NULL" || $distance < $best_distance)} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set far [ord::microns_to_dbu 250.0]
set own_leaves 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
    set clock_pin [$inst findITerm GATE_N]
    set kind "lockup latch"
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" && [[$inst getMaster] isCore]} {
    set clock_pin [$inst findITerm CLK]
    set kind flop
  } else {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [driver_iterm $net] eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  # The taps above are trees of their own, such as a forwarded interface's.
  if {[string match tap_* [[[driver_iterm $net] getInst] getName]]} {
    continue
  }
  lassign [pin_point $clock_pin] x y
  set on_leaf [register_leaf $net]
  set crowded [expr {[net_loads $net] > 8}]
  set distant [expr {[distance_to_driver $net $x $y] > $far}]
  if {$on_leaf && !$crowded && !$distant} {
    continue
  }
  set best [nearest_leaf [tree_nets $net] $net $x $y $far]
  if {$best eq "NULL"} {
    set best [nearest_leaf [tree_nets [tree_top $net]] $net $x $y $far]
  }
  if {$best eq "NULL"} {
    # A crowded leaf sheds the register to a buffer on the net above it.
    set parent $net
    if {$crowded} {
      set parent [[[[driver_iterm $net] getInst] findITerm A] getNet]
    }
    set leaf [new_buffer sg13g2_buf_8 register_leaf_$own_leaves $x $y]
    [$leaf findITerm A] connect $parent
    set best [[$leaf findITerm X] getNet]
    incr own_leaves
  }
  puts "$kind [$inst getName] moved from [$net getName] to [$best getName]"
  $clock_pin disconnect
  $clock_pin connect $best
}
global_connect
