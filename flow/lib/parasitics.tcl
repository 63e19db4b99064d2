# WIRE ESTIMATES
# Long nets of this block extract 1.4 to 2 times the capacitance that the
# platform's layer values give their global routes, because they run
# through the full passages beside other wires. Estimates from global
# routes therefore take 1.5 times that capacitance.
proc scale_wire_capacitance {scale} {
  set rc_file [open $::platform/setRC.tcl]
  foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$scale * $capacitance}]
    }
  }
  close $rc_file
}

# EXTRACTION
# The kit's OpenRCX rules give nominal wires, with the kit's cut resistances
# set for the extraction only. The slow corner takes 1.12 times their
# capacitance and the fast corner 0.88, as sign-off does. The database must
# be written first, because extraction drops the router's patches.
proc write_extracted_parasitics {stem} {
  set tech [ord::get_db_tech]
  set saved {}
  foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set cut [$tech findLayer $name]
    lappend saved $cut [$cut getResistance]
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $stem.spef
  foreach {cut ohms} $saved {
    $cut setResistance $ohms
  }

  set channel [open $stem.spef]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
    regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF" scaled
    set channel [open ${stem}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
  }
}

proc read_extracted_parasitics {stem} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
  foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
