# MACRO HOLD-OFF
set hold_net [add_macro_hold u_code_store.macro_wen_reg]
foreach {macro pins} {
  u_code_store.u_code_ram.u_macro {A_MEN A_BIST_MEN}
  u_frame_writer.u_sci_ram.u_macro {A_MEN A_BIST_MEN B_MEN B_BIST_MEN}
} {
  foreach pin $pins {
    gate_enable $macro $pin $hold_net
  }
}

# FRAME SYNC
# Both synchronizer flops now hold the inverted level. The first stage takes
# an inverter ahead of its D pin, and the second stage's loads an inverter
# behind its Q pin, so that the sequencer still reads the level.
set first [find_cell u_sync_frame.stage_reg]
set data_net [pin_net $first D]
set inverted_net [new_net eco_frame_sync_n]
lassign [$first getLocation] x y
set inverter [new_cell sg13g2_inv_1 eco_frame_sync_invert $x $y]
[$first findITerm D] disconnect
connect $inverter A $data_net
connect $inverter Y $inverted_net
connect $first D $inverted_net

set second [find_cell frame_sync_synced_reg]
set synced_net [pin_net $second Q]
set level_net [new_net eco_frame_sync_level]
lassign [$second getLocation] x y
set inverter [new_cell sg13g2_inv_1 eco_frame_sync_level $x $y]
set moved 0
foreach iterm [$synced_net getITerms] {
  if {[$iterm getInst] ne $second && [$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $level_net
    incr moved
  }
}
connect $inverter A $synced_net
connect $inverter Y $level_net
puts "frame_sync level: $moved loads behind eco_frame_sync_level"

# SPARE CELLS
add_spare_cells 6 6 {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_mux2_1}
