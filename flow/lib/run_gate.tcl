source flow/lib/setup.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "GATE FAIL: $message"
}

# CONSTRAINTS THAT MATCH NOTHING
# OpenSTA only warns when a query in the SDC finds no object, so the warnings
# of the SDC read are collected and each one fails the gate.
read_db $::env(INPUT)
read_views 0
set ::clock_tree_built 0
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {[regexp {STA-[0-9]+} $line] && [regexp -nocase {not found|no match|matches no} $line]} {
    fail "constraint matches nothing: [string trim $line]"
  }
}
source $::platform/setRC.tcl

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
  foreach line [lrange [split $text \n] 0 20] {
    puts "  $line"
  }
  fail "check_setup reports unconstrained or unclocked logic"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macro found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % 10 != 0 || [$box yMin] % 10 != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
    }
  }
}

if {[llength $failures] > 0} {
  puts "GATE FAILED: [llength $failures] problems"
  exit 1
}
puts "GATE PASSED: [llength $macros] macros"
