# OpenSTA keeps one parasitic network per net and does not join a net of the
# top to the net inside a partition copy through the copy's pin. A net that
# crosses the boundary would keep only the half on its driver's side, so
# these procs write both halves as one network, named after the driver's
# net, to be read after the level SPEFs. Nets of the top that were renamed
# in the netlist are written again under their new name.

# Values come back in pF and ohms. Only some nets are kept: those with a
# port of the file's design if no instances are named, else those that reach
# one of the named instances or are named in extra.
proc spef_read {path instances {extra {}}} {
  set scales {FF 1e-3 PF 1.0 NF 1e3 OHM 1.0 KOHM 1e3 MOHM 1e6}
  set names {}
  set nets {}
  set section header
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {$section eq "skip" && [string index $line 0] ne "*"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    set word [lindex $fields 0]
    if {[string index $word 0] eq "*"} {
      switch -- $word {
        *C_UNIT {
          set cap_scale [expr {[lindex $fields 1] * [dict get $scales [string toupper [lindex $fields 2]]]}]
          continue
        }
        *R_UNIT {
          set res_scale [expr {[lindex $fields 1] * [dict get $scales [string toupper [lindex $fields 2]]]}]
          continue
        }
        *NAME_MAP {
          set section names
          continue
        }
        *PORTS {
          set section ports
          continue
        }
        *D_NET {
          set net [spef_name $names [lindex $fields 1]]
          set conn {}
          set caps {}
          set resistors {}
          set section conn
          continue
        }
        *CONN {
          continue
        }
        *CAP {
          set keep [dict exists $extra $net]
          foreach entry $conn {
            set node [lindex $entry 1]
            if {[llength $instances] == 0 ? [lindex $entry 0] eq "P"
                : [lsearch -exact $instances [lindex [split $node :] 0]] >= 0} {
              set keep 1
            }
          }
          set section [expr {$keep ? "caps" : "skip"}]
          continue
        }
        *RES {
          if {$section ne "skip"} {
            set section resistors
          }
          continue
        }
        *END {
          if {$section ne "skip"} {
            dict set nets $net [dict create conn $conn caps $caps resistors $resistors]
          }
          set section between
          continue
        }
      }
      if {$section eq "names"} {
        dict set names $word [lindex $fields 1]
        continue
      }
      if {$section eq "conn" && ($word eq "*I" || $word eq "*P")} {
        lappend conn [list [string index $word 1] [spef_name $names [lindex $fields 1]] [lindex $fields 2]]
        continue
      }
    }
    switch -- $section {
      caps {
        if {[llength $fields] == 3} {
          lappend caps [list [spef_name $names [lindex $fields 1]] {} [expr {[lindex $fields 2] * $cap_scale}]]
        } elseif {[llength $fields] == 4} {
          lappend caps [list [spef_name $names [lindex $fields 1]] [spef_name $names [lindex $fields 2]] \
            [expr {[lindex $fields 3] * $cap_scale}]]
        }
      }
      resistors {
        if {[llength $fields] == 4} {
          lappend resistors [list [spef_name $names [lindex $fields 1]] [spef_name $names [lindex $fields 2]] \
            [expr {[lindex $fields 3] * $res_scale}]]
        }
      }
    }
  }
  close $channel
  return $nets
}

proc spef_name {names token} {
  if {[regexp {^(\*\d+)(.*)$} $token -> index rest]} {
    return [dict get $names $index]$rest
  }
  return $token
}

# Union of net pieces, each {side net}, where side is "top" or a copy.
proc spef_root {parents key} {
  while {[dict get $parents $key] ne $key} {
    set key [dict get $parents $key]
  }
  return $key
}

proc spef_join {top_file block_file copies renamed out_file} {
  set top_nets [spef_read $top_file $copies $renamed]
  set block_nets [spef_read $block_file {}]

  # PIECES
  set port_nets {}
  dict for {name net} $block_nets {
    foreach entry [dict get $net conn] {
      if {[lindex $entry 0] eq "P"} {
        dict set port_nets [lindex $entry 1] $name
      }
    }
  }
  set parents {}
  dict for {name net} $top_nets {
    dict set parents [list top $name] [list top $name]
  }
  dict for {name net} $top_nets {
    foreach entry [dict get $net conn] {
      lassign [split [lindex $entry 1] :] copy port
      if {[lsearch -exact $copies $copy] < 0 || ![dict exists $port_nets $port]} {
        continue
      }
      set piece [list $copy [dict get $port_nets $port]]
      if {![dict exists $parents $piece]} {
        dict set parents $piece $piece
      }
      set root [spef_root $parents $piece]
      set other [spef_root $parents [list top $name]]
      if {$root ne $other} {
        dict set parents $root $other
      }
    }
  }
  set groups {}
  foreach piece [dict keys $parents] {
    dict lappend groups [spef_root $parents $piece] $piece
  }

  # JOINED NETS
  set out [open $out_file w]
  puts $out {*SPEF "ieee 1481-1999"
*DESIGN "kimbolton"
*DATE ""
*VENDOR ""
*PROGRAM "spef_join.tcl"
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
}
  set joined 0
  dict for {root pieces} $groups {
    set top_name [lindex $root 1]
    if {[llength $pieces] < 2 && ![dict exists $renamed $top_name]} {
      continue
    }

    # Driver and the name of its net
    set driver_net {}
    foreach piece $pieces {
      lassign $piece side name
      set net [dict get [expr {$side eq "top" ? $top_nets : $block_nets}] $name]
      foreach entry [dict get $net conn] {
        lassign $entry kind node direction
        set boundary [expr {$side eq "top" && [lsearch -exact $copies [lindex [split $node :] 0]] >= 0}]
        if {$boundary || $driver_net ne ""} {
          continue
        }
        if {$side eq "top" && (($kind eq "I" && $direction eq "O") || ($kind eq "P" && $direction eq "I"))} {
          set driver_net [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]
        } elseif {$side ne "top" && $kind eq "I" && $direction eq "O"} {
          set driver_net $side/$name
        }
      }
    }
    if {$driver_net eq ""} {
      continue
    }

    # Node names. Pins keep theirs, with the copy's path inside a copy.
    # Internal nodes and the boundary pin are numbered afresh.
    set node_names {}
    set pins {}
    set count 0
    foreach piece $pieces {
      lassign $piece side name
      set net [dict get [expr {$side eq "top" ? $top_nets : $block_nets}] $name]
      foreach entry [dict get $net conn] {
        lassign $entry kind node direction
        if {$side eq "top"} {
          lassign [split $node :] copy port
          if {[lsearch -exact $copies $copy] >= 0} {
            set key [list boundary $copy $port]
            if {![dict exists $node_names $key]} {
              dict set node_names $key $driver_net:[incr count]
            }
            dict set node_names [list $side $node] [dict get $node_names $key]
            continue
          }
          dict set node_names [list $side $node] $node
          lappend pins $kind $node $direction
        } elseif {$kind eq "P"} {
          set key [list boundary $side $node]
          if {![dict exists $node_names $key]} {
            dict set node_names $key $driver_net:[incr count]
          }
          dict set node_names [list $side $node] [dict get $node_names $key]
        } else {
          dict set node_names [list $side $node] $side/$node
          lappend pins I $side/$node $direction
        }
      }
      foreach resistor [dict get $net resistors] {
        foreach node [lrange $resistor 0 1] {
          if {![dict exists $node_names [list $side $node]]} {
            dict set node_names [list $side $node] $driver_net:[incr count]
          }
        }
      }
      foreach cap [dict get $net caps] {
        set node [lindex $cap 0]
        if {![dict exists $node_names [list $side $node]] && [string first $name: $node] == 0} {
          dict set node_names [list $side $node] $driver_net:[incr count]
        }
      }
    }

    # Coupling to other nets is grounded at this net's node, as read_spef
    # does by default.
    set node_caps {}
    set resistors {}
    foreach piece $pieces {
      lassign $piece side name
      set net [dict get [expr {$side eq "top" ? $top_nets : $block_nets}] $name]
      foreach cap [dict get $net caps] {
        lassign $cap first second value
        set key [list $side $first]
        if {![dict exists $node_names $key] && $second ne ""} {
          set key [list $side $second]
        }
        if {[dict exists $node_names $key]} {
          set node [dict get $node_names $key]
          set previous [expr {[dict exists $node_caps $node] ? [dict get $node_caps $node] : 0.0}]
          dict set node_caps $node [expr {$previous + $value}]
        }
      }
      foreach resistor [dict get $net resistors] {
        lassign $resistor first second value
        lappend resistors [list [dict get $node_names [list $side $first]] [dict get $node_names [list $side $second]] $value]
      }
    }

    set total 0.0
    dict for {node value} $node_caps {
      set total [expr {$total + $value}]
    }
    puts $out "*D_NET $driver_net [format %.6g $total]\n*CONN"
    foreach {kind pin direction} $pins {
      puts $out "*$kind $pin $direction"
    }
    puts $out "*CAP"
    set index 0
    dict for {node value} $node_caps {
      puts $out "[incr index] $node [format %.6g $value]"
    }
    puts $out "*RES"
    set index 0
    foreach resistor $resistors {
      lassign $resistor first second value
      puts $out "[incr index] $first $second [format %.6g $value]"
    }
    puts $out "*END\n"
    incr joined
  }
  close $out
  return $joined
}
