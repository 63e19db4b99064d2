# PADS AND THEIR CELLS
proc pad_on_port {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# The cell that drives an output pad and, when that is a buffer or a mux,
# the flop behind it.
proc output_cells {port} {
  set cells [list [net_driver [[[pad_on_port $port] findITerm c2p] getNet]]]
  if {[[lindex $cells 0] findITerm CLK] ne "NULL"} {
    return $cells
  }
  foreach iterm [[lindex $cells 0] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [net_driver [$iterm getNet]]
      if {[$source findITerm CLK] ne "NULL"} {
        return [lappend cells $source]
      }
    }
  }
  error "output $port is not launched by a flop"
}
