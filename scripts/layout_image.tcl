read_db $::env(INPUT)
write_def $::env(OUTPUT)

# SPARE GROUPS
# One box around each group of spare cells, drawn over the picture.
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x0 y0 x1 y1
    dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channel [open [file rootname $::env(OUTPUT)].spares w]
dict for {group box} $groups {
  puts $channel [lmap value $box {ord::dbu_to_microns $value}]
}
close $channel
