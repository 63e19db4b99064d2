# OUTLINE
# South to north: integrator bank 1 (pins up), the lane band, integrator bank 0
# (pins down) back to back with the gain SRAM (pins up), a routing channel
# along its pins, then the pin strip.
set die_width 1108.80
set core_margin_x 0.96
set core_margin_y 3.78
set band_height 237.88
set strip_height 56.70

set gain_ram [find_macro u_gain_ram*]
set int0_ram [find_macro u_int0_ram*]
set int1_ram [find_macro u_int1_ram*]
set ram_width [macro_width $gain_ram]
set ram_height [macro_height $gain_ram]

set int1_y $core_margin_y
set int0_y [snap_up [expr {$int1_y + $ram_height + $band_height}] $row_height]
set gain_y [expr {$int0_y + $ram_height}]
set die_height [snap_up [expr {$gain_y + $ram_height + $strip_height + $core_margin_y}] $row_height]

# The core sits a row inside the outline, so that no rail or strap end
# reaches past the partition edge.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site CoreSite
make_signal_tracks

# MACROS
# Centred, so both ends keep an equal passage between the pin strip and the band.
set ram_x [snap [expr {($die_width - $ram_width) / 2}] $site_width]
place_found_macro u_int1_ram* $ram_x $int1_y MX
place_found_macro u_int0_ram* $ram_x $int0_y R0
place_found_macro u_gain_ram* $ram_x $gain_y MX
keep_out_around_macros $macro_halo_x $macro_halo_y

# ROUTING CHANNELS
# Every wire between the pin strip and the lane band, about 440 of them, runs
# through the passages beside the gain SRAM and bank 0, and along the gain
# SRAM's pin edge to reach them. With cells in both places, global routing
# sent about a hundred wires straight across the SRAMs, where no vertical
# track exists. Soft blockages keep global placement out of the passages and
# out of four rows along that pin edge, while repair may still put buffers
# there.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set passage_bottom [expr {$int0_y - $macro_halo_y}]
set passage_top [expr {$gain_y + $ram_height + $macro_halo_y}]
set channels [list \
  [list $core_x0 $passage_bottom [expr {$ram_x - $macro_halo_x}] $passage_top] \
  [list [expr {$ram_x + $ram_width + $macro_halo_x}] $passage_bottom $core_x1 $passage_top] \
  [list $core_x0 $passage_top $core_x1 [expr {$passage_top + $pin_edge_channel}]]]
foreach box $channels {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  $blockage setSoft
}

# PINS
# Every port sits on the north edge, which faces the chip's middle band in
# both placements. The groups run west to east at about one micron a pin,
# and end at the east corner, the side of the register and BIST column.
set pin_pitch 1.04
set pin_groups {
  clock   {clk rst_n}
  sweep   {sweep_start sweep_bank sweep_clear pixel_valid pixel_index* code_sign code_next}
  error   {error_even* error_odd*}
  sums    {sum_even* sum_odd* sum_valid}
  science {sci_word_even* sci_word_odd* sci_valid}
  status  {sat_even sat_odd init_busy}
  scan    {scan_en test_mode scan_in* scan_out*}
  bist    {bist_*}
  access  {mem_*}
}
set grouped [ports_matching [concat {*}[dict values $pin_groups]]]
set ungrouped [ports_matching *]
foreach port $grouped {
  set ungrouped [lsearch -all -inline -not -exact $ungrouped $port]
}
if {[llength $ungrouped] > 0} {
  error "ports in no pin group: $ungrouped"
}
set pin_count [llength $grouped]
set cursor [snap [expr {$die_width - 4.8 - $pin_count * $pin_pitch}] $site_width]
foreach {name patterns} $pin_groups {
  set ports [ports_matching $patterns]
  set end [snap [expr {$cursor + [llength $ports] * $pin_pitch}] $site_width]
  set_io_pin_constraint -region top:$cursor-$end -pin_names [get_ports $ports]
  puts "pins $name $cursor to $end"
  set cursor $end
}
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks
if {[llength [unplaced_ports]] > 0} {
  error "ports left unplaced: [unplaced_ports]"
}
