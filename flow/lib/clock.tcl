# EARLY SRAM CLOCKS
# SRAM input hold reaches 0.99 ns against 0.41 ns of register clock-to-Q.
# The SRAM clock pins therefore leave the clock net before the tree is
# built, and each macro gets its own buffer on the root net afterwards, so
# its edge arrives ahead of the registers around it by about the tree's
# insertion delay. That also lengthens the read path by the same amount.
proc detach_sram_clocks {clock_port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock_port] getNet]
  set detached {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] eq $root} {
        $iterm disconnect
        lappend detached $iterm
      }
    }
  }
  return $detached
}

proc attach_sram_clocks {clock_port detached} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock_port] getNet]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set buffers {}
  foreach iterm $detached {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $buffers $name]} {
      set index [dict size $buffers]
      set net [odb::dbNet_create $block sram_clock_$index]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
      [$buffer findITerm A] connect $root
      [$buffer findITerm X] connect $net
      set pin_box [$iterm getBBox]
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
      dict set buffers $name $net
    }
    $iterm connect [dict get $buffers $name]
  }
  global_connect
  return [dict size $buffers]
}
