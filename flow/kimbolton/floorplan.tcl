# OUTLINE
# The core holds the cells of both levels and the eight SRAMs at 53%. The
# ring around it is at least 345 um a side (seal ring, bond pads, pads and
# the core supply ring), rounded up so that the core starts on the site
# grid in x and on the row grid in y.
set core_width 1394.40
set core_height 1391.04
set ring_x 346.08
set ring_y 347.76
set die_side [expr {$core_width + 2 * $ring_x}]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $ring_x $ring_y [expr {$ring_x + $core_width}] [expr {$ring_y + $core_height}]] \
  -site CoreSite
make_signal_tracks

# PAD RING
# Sixteen pads a side, in board order: west and east from south to north,
# north and south from west to east.
set west {
  vdd_w0 vss_w0 iovdd_w adc_data0 adc_data1 adc_data2 adc_data3 adc_dco
  adc_fco adc_data4 adc_data5 adc_data6 adc_data7 iovss_w vss_w1 vdd_w1
}
set north {
  row_frame_start row_advance dac_addr0 dac_addr1 dac_data0 dac_data1 dac_data2 dac_data3
  iovdd_n dac_clk iovss_n dac_data4 dac_data5 dac_data6 dac_data7 dac_load
}
set east {
  vdd_e0 vss_e0 spi_sclk spi_cs_n spi_mosi spi_miso iovdd_e sci_clk
  iovss_e sci_data0 sci_data1 sci_data2 sci_data3 sci_frame vss_e1 vdd_e1
}
set south {
  vss_s0 vdd_s0 rst_n frame_sync scan_en iovdd_s vdd_s1 clk
  vss_s1 iovss_s test_mode alarm vdd_s2 vss_s2 vdd_s3 vss_s3
}

# The pad supply pins join the chip's nets before the ring is joined by
# abutment, or each ring segment becomes a net of its own.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name pad_site -width 1 -height $pad_height
make_fake_io_site -name corner_site -width $pad_height -height $pad_height
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site \
  -offset [expr {$bondpad_size + $sealring_offset}]
place_pad_row IO_WEST $west $die_side
place_pad_row IO_NORTH $north $die_side
place_pad_row IO_EAST $east $die_side
place_pad_row IO_SOUTH $south $die_side
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 [pad_names] -offset [list [expr {($pad_width - $bondpad_size) / 2}] -$bondpad_size]
place_io_terminals u_pad_*/pad

# Each port then has a pin on its bond pad and a second one on the pad
# cell's edge, both on TopMetal2. The router takes one pin a port
# (DRT-0302), and signals stay on Metal1 to Metal5, so each port keeps one
# pin on the bond pad's Metal5.
set pin_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set keep ""
  set keep_area 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set area [expr {double([$box getDX]) * [$box getDY]}]
      if {$area > $keep_area} {
        set keep [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set keep_area $area
      }
    }
  }
  if {$keep eq ""} {
    continue
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $pin_layer {*}$keep
  $pin setPlacementStatus FIRM
}
remove_io_rows

# BANDS
# South to north: clock and reset entry, u_pair1 with its pins up, the middle
# band, u_pair0 mirrored so that its pins face down into the same band, and
# the north band with the science SRAM and the DAC strip. A west strip keeps
# the adc_dco flops at their pads and an east column holds SPI, registers
# and BIST.
set west_strip 50.0
set south_band 30.0
set middle_band 160.0
set core_x [expr {$ring_x + $west_strip}]
set core_y $ring_y

set pair [find_macro u_pair1]
set pair_height [macro_height $pair]
set pair_width [macro_width $pair]
set pair1_y [expr {$core_y + $south_band}]
set pair0_y [expr {$pair1_y + $pair_height + $middle_band}]
place_found_macro u_pair1 $core_x $pair1_y R0
place_found_macro u_pair0 $core_x $pair0_y MX

# The code SRAM sits at the west end of the middle band under u_pair0, pins
# down into the band logic, and clear of the partitions' pins at the east end.
set code_ram [find_macro *u_code_ram*]
set code_y [snap [expr {$pair0_y - 2 * $macro_halo_y - [macro_height $code_ram]}] $row_height]
place_found_macro *u_code_ram* [snap [expr {$core_x + $macro_halo_x}] $site_width] $code_y R0

# The science SRAM sits over u_pair0 at the east end, pins up to the DAC strip
# and next to the frame writer in the east column.
set sci_ram [find_macro *u_sci_ram*]
set sci_x [snap [expr {$core_x + $pair_width - [macro_width $sci_ram]}] $site_width]
set sci_y [snap [expr {$pair0_y + $pair_height + 2 * $macro_halo_y}] $row_height]
place_found_macro *u_sci_ram* $sci_x $sci_y MX

keep_out_around_macros $macro_halo_x $macro_halo_y

# SYNCHRONIZERS
hold_synchronizers $scan_exclude
