source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source flow/lib/repair.tcl
source flow/lib/changes.tcl
source flow/$level/setup.tcl

set started [clock seconds]
file mkdir $build/reports
open_stage $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
hide_forwarded_clocks
set_flow_margins
read_extracted_parasitics [file rootname $::env(INPUT)]
report_misses start
set initial [cell_state]

# Edited nets are estimated as in the routed repair.
scale_wire_capacitance 1.5
set_wire_rc -signal -layer Metal3
est::set_parasitics_src placement
set_routing_adjustments
global_route -start_incremental

# WEAK DRIVERS ON SETUP MISSES
# The kit has the a22oi and nand4 gates in one size only. Where one drives a
# long wire on a path that the routed repair leaves under its target, the
# repair can neither size it up nor always buffer its net (RSZ-0075): in
# run full-20 a BIST compare path kept -0.11 ns at the chip behind edges of
# 0.7 to 1.7 ns. Each driver on such a path whose output edge is slower
# than the limit gets a buffer beside it, which takes over its net.
set slow_edge 0.5
set target [expr {[info exists eco_setup_target] ? $eco_setup_target : 0.0}]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set drivers {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $target -group_path_count 100 -endpoint_path_count 1] {
  puts [format "setup miss %.3f ns at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $slow_edge} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne "" && [[[$iterm getInst] getMaster] isCore]} {
      lappend drivers $iterm
    }
  }
}
set count 0
foreach iterm [lsort -unique $drivers] {
  set net [$iterm getNet]
  set stub [odb::dbNet_create $block fix_driver_net_$count]
  $iterm disconnect
  $iterm connect $stub
  set buffer [odb::dbInst_create $block $master fix_driver_buffer_$count]
  [$buffer findITerm A] connect $stub
  [$buffer findITerm X] connect $net
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "buffered [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName]) onto net [$net getName]"
  incr count
}
puts "weak drivers buffered: $count"

# LONG WIRES ON SETUP MISSES
# A net whose wire alone takes more than the limit on such a path gets a
# buffer halfway between its driver and that load, which takes the load
# over. In the first routed layout of release 2.3 the code SRAM's
# A_DOUT[63] reached its BIST capture register at the far end of the SRAM
# through a 930 um wire of 0.9 ns behind one buf_16, and the routed repair
# left the path at 0.199 ns against the 0.3 ns that SRAM read paths keep.
set long_wire 0.3
set wire_master [[ord::get_db] findMaster sg13g2_buf_8]
set loads {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $target -group_path_count 100 -endpoint_path_count 1] {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input" &&
        [get_property [lindex $previous 0] direction] eq "output" &&
        $arrival - [lindex $previous 1] > $long_wire} {
      set load [sta::sta_to_db_pin $pin]
      set driver [sta::sta_to_db_pin [lindex $previous 0]]
      if {$load ne "NULL" && $load ne "" && $driver ne "NULL" && $driver ne "" && [[$load getInst] isCore]} {
        puts [format "long wire %.3f ns from %s to %s" [expr {$arrival - [lindex $previous 1]}] \
          [get_full_name [lindex $previous 0]] [get_full_name $pin]]
        lappend loads [list $load $driver]
      }
    }
    set previous [list $pin $arrival]
  }
}
set wires 0
foreach pair [lsort -unique $loads] {
  lassign $pair load driver
  set net [$load getNet]
  set tail [odb::dbNet_create $block fix_wire_net_$wires]
  $load disconnect
  $load connect $tail
  set buffer [odb::dbInst_create $block $wire_master fix_wire_buffer_$wires]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tail
  set from [$driver getBBox]
  set to [$load getBBox]
  $buffer setLocation [expr {([$from xMin] + [$to xMin]) / 2}] [expr {([$from yMin] + [$to yMin]) / 2}]
  $buffer setPlacementStatus PLACED
  incr wires
}
puts "long wires split: $wires"

# CLOCK EDGES AT REGISTERS
# Sign-off holds the edge at every register's clock pin to 150 ps at the
# typical corner. The partition's two integrator and gain SRAMs stand one on
# the other, a wall 785 um wide and 129 um high, with each lane's registers
# on both sides of it, and the tree builder keeps its buffers off the SRAMs.
# In the first layout of release 2.5 two registers read 164 ps there (0.20 ns
# at the slow corner), each at the end of a clock net that crosses the wall
# over Metal5:
# - a level-4 buffer of a lane's datapath clock stood below the wall and
#   every load of its net (two leaf buffers and one register) above it. The
#   buffer moves to the centre of its loads, so that its input net crosses
#   the wall instead, with buffer inputs at both ends.
# - a register above the wall was one of four loads of a level-5 net whose
#   buffer and other loads stand below it. It gets a clock buffer of its
#   own beside it, which takes its clock pin over and restores its edge.
# Rerouting the first net with a buffer at the register gave it a longer
# detour (0.20 to 0.33 pF) and its leaf branches 0.3 ns of extra delay at the
# fast corner, a hold miss of 0.20 ns; moving the register to a leaf
# buffer's net broke the fanout limit of 8 there. This session loads the
# slow and fast corners, so the limit is applied to the slow edge: the worst
# partition register read 0.201 ns here and 164 ps at the typical corner in
# sign-off, a ratio of 1.23, so 0.18 ns slow stands for some 146 ps typical.
# A limit of 0.15 ns also took seven of the chip's DAC interface registers
# (0.163 to 0.177 ns), whose clock the flow balances against the forwarded
# clock, and the partitions' clock pins, which the partition's own sign-off
# judges inside: only standard cells are taken.
set clock_edge_limit 0.18
# A driver stands apart from its loads when none lies within 100 um of it
# (database units).
set far_loads 100000
set edge_master [[ord::get_db] findMaster sg13g2_buf_8]
set edge_buffers 0
set moved_drivers 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  set edge [get_property $pin slew_max]
  if {$edge <= $clock_edge_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq "" || ![[[$iterm getInst] getMaster] isCore]} {
    continue
  }
  set net [$iterm getNet]
  set driver ""
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } else {
      lappend loads $other
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
    puts [format "clock edge left: %.3f ns at %s, no clock buffer drives %s" $edge [get_full_name $pin] [$net getName]]
    continue
  }
  set origin [$driver getLocation]
  set near 0
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    set place [[$load getInst] getLocation]
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
    if {abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1]) < $far_loads} {
      set near 1
    }
  }
  if {!$near} {
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts [format "clock edge %.3f ns at %s: %s moved from (%.1f, %.1f) to the centre of its %d loads (%.1f, %.1f)" \
      $edge [get_full_name $pin] [$driver getName] [expr {[lindex $origin 0] / 1000.0}] [expr {[lindex $origin 1] / 1000.0}] \
      [llength $loads] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    # The legaliser must be free to move it, and both its nets are routed
    # again, as for a new cell.
    dict unset initial [$driver getName]
    incr moved_drivers
    continue
  }
  set branch [odb::dbNet_create $block fix_clock_net_$edge_buffers]
  $branch setSigType CLOCK
  set buffer [odb::dbInst_create $block $edge_master fix_clock_buffer_$edge_buffers]
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  set location [[$iterm getInst] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  puts [format "clock edge %.3f ns at %s on %s: buffered" $edge [get_full_name $pin] [$net getName]]
  incr edge_buffers
}
puts "clock edges: $moved_drivers clock buffers moved to their loads, $edge_buffers registers buffered"

# A level may size its own cells on the extracted database, such as the
# chip's read request delay (level_routed_edits).
if {[info procs level_routed_edits] ne ""} {
  level_routed_edits
}

report_changes fix $initial
route_changes $initial fix
report_misses end
write_reports fix
record_stage fix
puts [format "fix stage took %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]
