source [file join [file dirname [info script]] spef_join.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set work $::env(WORK)
set problems {}
file mkdir $work

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set pad_lib [dict get {slow sg13g2_io_slow_1p08V_3p0V_125C fast sg13g2_io_fast_1p32V_3p6V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit/sg13g2_io/lib/$pad_lib.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}

# NET NAMES
# The chip's flow gives some buffers and their output nets one name (clock
# taps, scan input delays). read_spef then takes every internal node of such
# a net for a pin of the buffer and drops it, so the nets are renamed in a
# copy of the netlist and their parasitics are written again below.
set channel [open $::env(CHIP_NETLIST)]
set text [read $channel]
close $channel
set instance_names {}
foreach {line name} [regexp -all -inline -line {^\s+[A-Za-z_]\w*\s+([A-Za-z_]\w*)\s+\(} $text] {
  dict set instance_names $name 1
}
set renamed {}
foreach {line name} [regexp -all -inline -line {^\s+wire\s+([A-Za-z_]\w*);} $text] {
  if {[dict exists $instance_names $name]} {
    dict set renamed $name ${name}_net
  }
}
if {[dict size $renamed] > 0} {
  regsub -all "(\\(|wire )([join [dict keys $renamed] |])(\[;)\])" $text {\1\2_net\3} text
}
set channel [open $work/chip.v w]
puts -nonewline $channel $text
close $channel
unset text

# NETLISTS
# The partition is read as its gates, never as its Liberty model, so that
# both copies are timed cell by cell.
read_verilog $::env(BLOCK_NETLIST)
read_verilog $work/chip.v
link_design kimbolton
file delete $work/chip.v

# LINKED CELLS
# Bond pads, corners and I/O fillers have no kit Liberty and no timing, so
# they are the only black boxes allowed.
set physical_only {bondpad_70x70 sg13g2_Corner sg13g2_Filler*}
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $instance ref_name]
  set physical 0
  foreach pattern $physical_only {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {!$physical} {
    lappend black_boxes "[get_full_name $instance] ($master)"
  }
}
if {[llength $black_boxes] > 0} {
  lappend problems "black boxes [llength $black_boxes]: [join [lrange $black_boxes 0 4] {, }]"
}

# PARTITION COPIES
# Each copy must hold every instance of the partition's netlist as a linked
# cell.
set channel [open $::env(BLOCK_NETLIST)]
set block_cells [regexp -all -line {^\s+[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(} [read $channel]]
close $channel
set copies {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "lane_pair"} {
    lappend copies [get_full_name $instance]
  }
}
if {[lsort $copies] ne {u_pair0 u_pair1}} {
  lappend problems "partition copies [join $copies {, }], not u_pair0 and u_pair1"
}
set copy_cells {}
foreach copy $copies {
  set linked 0
  foreach cell [get_cells -quiet $copy/*] {
    if {[get_property $cell liberty_cell] ne "NULL"} {
      incr linked
    }
  }
  lappend copy_cells $linked
  if {$linked != $block_cells} {
    lappend problems "$copy links $linked of the partition's $block_cells cells"
  }
}

# CONSTRAINTS
# The constraints come before the parasitics, because the board load that
# they set on the outputs is timed wrongly until a SPEF is read after it.
# Every warning that the mode's constraints give in the flat view is kept,
# since each one is a constraint that did not land as written.
sta::redirect_string_begin
read_sdc $::env(SDC)
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
set sdc_warnings [regexp -all -inline -line {^Warning.*$} $sdc_log]
set channel [open $work/sdc_warnings.txt w]
puts $channel [join $sdc_warnings \n]
close $channel
if {[llength $sdc_warnings] > 0} {
  lappend problems "constraint warnings [llength $sdc_warnings]: [lindex $sdc_warnings 0]"
}
set_propagated_clock [all_clocks]

# PARASITICS
# The chip first, then each copy under its path, then the nets that cross a
# copy's edge or were renamed. A later file replaces the networks that an
# earlier one gave those nets.
read_spef $::env(CHIP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(BLOCK_SPEF)
}
set joined [spef_join $::env(CHIP_SPEF) $::env(BLOCK_SPEF) $copies $renamed $work/joined.spef]
read_spef $work/joined.spef

# Two kinds of net have no wire and so no parasitics. A pad's pin and its
# port meet through the bond pad on top of the pin, and a driver without a
# load has nothing to reach. Both are counted apart.
proc wireless_net {driver} {
  set pin [get_pins -quiet $driver]
  set net [expr {$pin eq "" ? [get_nets -quiet $driver] : [get_nets -quiet -of_objects $pin]}]
  if {$net eq ""} {
    return ""
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    return unloaded
  }
  foreach pin $pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {!([string match sg13g2_IOPad* $master] && [get_name $pin] eq "pad") && $master ne "bondpad_70x70"} {
      return ""
    }
  }
  return pad
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $work/annotation.txt w]
puts $channel $annotation
close $channel
set split [string first "partially unannotated" $annotation]
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set unannotated {}
set wireless {pad 0 unloaded 0}
foreach driver [regexp -all -inline -line {^ \S+$} [string range $annotation 0 $split]] {
  set driver [string trim $driver]
  set kind [wireless_net $driver]
  if {$kind ne ""} {
    dict incr wireless $kind
  } else {
    lappend unannotated $driver
  }
}
if {[llength $unannotated] + $partial > 0} {
  set drivers $unannotated
  foreach driver [regexp -all -inline -line {^ \S+$} [string range $annotation $split end]] {
    lappend drivers [string trim $driver]
  }
  lappend problems "unannotated drivers [llength $unannotated], partially annotated $partial:\
    [join [lrange $drivers 0 4] {, }]"
}

# LINK FIGURES
set link_figures "cells [join $copy_cells /] of $block_cells, joined nets $joined, renamed nets [dict size $renamed],\
 pad nets [dict get $wireless pad], unloaded nets [dict get $wireless unloaded], unannotated [llength $unannotated]/$partial, sdc warnings [llength $sdc_warnings]"
