# CLOCK AND TEST PORTS
set clock_port clk
set scan_enable_port scan_en
set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
}
set scan_exclude {}

# KEEP-OUTS
# Cells stay two rows clear of a macro edge so that the 345 pins on its long
# side can leave on Metal2 and Metal3 before the first row.
set macro_halo_x 8.16
set macro_halo_y 7.56
set pin_edge_channel 15.12   ;# free rows above the gain SRAM halo

# PLACEMENT
set place_density 0.62
set cell_padding 1
