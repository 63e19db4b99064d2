set pad_height 180.0
set pad_width 80.0
set bondpad_size 70.0
set sealring_offset 70.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# PAD LOOKUP
# A pad is named u_pad_<signal> in the RTL. The cell sits inside its wrapper,
# so the match is on that prefix and on a pad master, and must be unique.
proc find_pad {signal} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] &&
        ($name eq "u_pad_$signal" || [string match "u_pad_$signal\[./\]*" $name])} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "pad u_pad_$signal matches [llength $found] pad cells"
  }
  return [lindex $found 0]
}

# PAD ROWS
# Sixteen pads share the span between the corner cells at an even whole
# micron pitch, and the gaps are left to the I/O fillers.
proc place_pad_row {row signals die_side} {
  set first [expr {$::bondpad_size + $::sealring_offset + $::pad_height}]
  set span [expr {$die_side - 2 * $first}]
  set count [llength $signals]
  set pitch [expr {floor($span / $count)}]
  if {$pitch < $::pad_width} {
    error "$count pads do not fit $span um on $row"
  }
  set start [expr {$first + floor(($span - $count * $pitch) / 2) + floor(($pitch - $::pad_width) / 2)}]
  set index 0
  foreach signal $signals {
    set inst [find_pad $signal]
    place_pad -row $row -location [expr {$start + $index * $pitch}] [$inst getName]
    incr index
  }
}

proc pad_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
