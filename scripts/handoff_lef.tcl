set level $::env(LEVEL)
set views $::env(HANDOFF_DIR)/$level

proc fail {message} {
  puts "HANDOFF FAIL $::level LEF: $message"
  exit 1
}

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $views/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "no macro $level"
}
if {![$master isBlock]} {
  fail "macro $level is of class [$master getType], not BLOCK"
}

# PINS AGAINST LIBERTY
# Every signal pin of the abstract is a port of the timing model and the
# other way round. Supply pins may stand in the model too.
read_liberty $views/${level}_slow.lib
set signal_pins {}
set supply_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supply_pins [$term getName]
  } else {
    lappend signal_pins [$term getName]
  }
}
if {[llength $signal_pins] == 0 || [llength $supply_pins] == 0} {
  fail "[llength $signal_pins] signal and [llength $supply_pins] supply pins"
}
set model_pins {}
foreach pin [get_lib_pins -quiet ${level}_slow/$level/*] {
  if {![$pin is_bus]} {
    lappend model_pins [get_name $pin]
  }
}
set missing [lmap pin $signal_pins {expr {$pin in $model_pins ? [continue] : $pin}}]
set extra [lmap pin $model_pins {expr {$pin in $signal_pins || $pin in $supply_pins ? [continue] : $pin}}]
if {[llength $missing] + [llength $extra] > 0} {
  fail "pins not in the Liberty [llength $missing] ([lrange $missing 0 4]),\
    Liberty ports not in the LEF [llength $extra] ([lrange $extra 0 4])"
}

# The outline goes to the GDS check, which compares it with the layout.
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set channel [open $::env(OUTLINE) w]
puts $channel "$level $width $height"
close $channel
puts [format "HANDOFF PASS %-9s LEF  macro %s %.2f x %.2f um, %d signal and %d supply pins, all in the Liberty" \
  $level $level $width $height [llength $signal_pins] [llength $supply_pins]]
