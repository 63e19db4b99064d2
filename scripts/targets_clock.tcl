source flow/lib/setup.tcl
set corner $::env(CORNERS)
read_db $::env(INPUT)
read_views 0
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

# Arrivals are taken without the OCV derate, so that they give the tree's own
# delays at this corner.
unset_timing_derate
set output [open $::env(OUTPUT) w]
puts $output "level $level corner $corner"

# REGISTER ARRIVALS
# Every flop and latch of the kit counts. SRAM clock pins are tapped early on
# purpose, and clock gates sit ahead of their registers, so both stay out.
set clocks [dict get {lane_pair {clk} kimbolton {clk adc_dco spi_sclk}} $level]
foreach clock $clocks {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_* $cell_name] || [string match *lgcp* $cell_name]} {
      continue
    }

    # all_registers ignores case analysis on the clock muxes, so the clocks
    # that really reach the pin decide.
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts $output "clock_error $clock [get_full_name $pin] has no arrival"
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    puts $output "clock_error $clock no register clock pins"
    continue
  }
  set sorted [lsort -real -index 0 $arrivals]
  set total 0.0
  foreach item $sorted {
    set total [expr {$total + [lindex $item 0]}]
  }
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  puts $output [format "clock %s registers %d min %.4f max %.4f mean %.4f earliest %s latest %s" $clock \
    [llength $sorted] $earliest $latest [expr {$total / [llength $sorted]}] $earliest_pin $latest_pin]
}

# PARTITION CLOCK PINS
# The chip times each partition by its model, so the arrival at its clock pin
# is given beside the chip's own registers.
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $::env(BLOCKS) [[$inst getMaster] getName]] >= 0} {
    set pin [get_pins [$inst getName]/clk]
    puts $output [format "partition_clock %s %.4f" [$inst getName] [get_property $pin arrival_max_rise]]
  }
}

puts $output "end clock"
close $output
