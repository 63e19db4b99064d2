set level $::env(LEVEL)
set views $::env(HANDOFF_DIR)/$level
set work $::env(WORK)

proc fail {message} {
  puts "HANDOFF FAIL $::level supply netlist: $message"
  exit 1
}

proc selection {option args} {
  yosys tee -q -o $::work/${::level}_selection.txt select $option {*}$args
  set channel [open $::work/${::level}_selection.txt]
  set text [read $channel]
  close $channel
  if {$option eq "-list"} {
    return [split [string trim $text] \n]
  }
  if {![regexp {(\d+) objects} $text -> count]} {
    fail "no count for the selection $args"
  }
  return $count
}

proc read_netlist {netlist} {
  yosys design -reset
  yosys read_verilog $netlist
  yosys hierarchy -top $::level
}

# CELLS AND NETS
# Both netlists must hold the same cells. The nets that only the supply
# netlist has are its supplies.
read_netlist $views/$level.v
set signal_cells [selection -count $level/c:*]
set signal_nets {}
foreach net [selection -list $level/w:*] {
  dict set signal_nets $net 1
}
read_netlist $views/${level}_power.v
set supply_cells [selection -count $level/c:*]
if {$signal_cells != $supply_cells} {
  fail "$supply_cells cells, the netlist without supplies has $signal_cells"
}
set supplies {}
foreach net [selection -list $level/w:*] {
  if {![dict exists $signal_nets $net]} {
    lappend supplies [string range $net [string length $level/] end]
  }
}
if {[llength $supplies] == 0} {
  fail "no net that the netlist without supplies lacks"
}

# SUPPLY PINS
# The supply pins of the abstract are ports, and every cell is joined to a
# supply at least once.
set channel [open $views/$level.lef]
set pins [lmap {match pin} [regexp -all -inline {PIN (\S+)\s+DIRECTION \w+ ;\s+USE (?:POWER|GROUND) ;} \
  [read $channel]] {set pin}]
close $channel
foreach pin $pins {
  if {[selection -count $level/x:$pin] != 1} {
    fail "supply pin $pin of the LEF is no port"
  }
}
set nets [lmap net $supplies {string cat $level/w:$net}]
set union [lrepeat [expr {[llength $nets] - 1}] %u]
set unjoined [selection -count $level/c:* {*}$nets {*}$union %x %d]
if {$unjoined > 0} {
  fail "$unjoined cells without a supply connection"
}
puts [format "HANDOFF PASS %-9s supply netlist  %d cells as without supplies, all on supplies %s, supply pins %s" \
  $level $supply_cells [join $supplies {, }] [join $pins {, }]]
