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

# SPARE CELLS
# A five by five grid over the core, less the points on the SRAMs and the
# routing channels, and one group at each SRAM's pin edge.
set spare_columns 5
set spare_rows 5
set spare_clock clk
set spare_local_clock 1

# PLACEMENT
set place_density 0.62
set cell_padding 1

# ROUTING LAYERS
# Every wire between the pin strip and the lane band turns at the four
# corners of the gain SRAM's pin edge. In a trial of release 2.0 three
# gcells there stood one track over after timing repair, and the incremental
# router stopped (GRT-0232), so the layers above Metal2 keep 12% back here.
set upper_layer_adjustment 0.12

# ROUTED REPAIR
# Flat timing read the partition's worst path 0.069 ns worse than the
# partition alone in run full-6 (+0.005 against +0.074 ns), through the
# chip's edge on its clock pin. The flow's own extraction read that path
# 0.09 ns worse than sign-off. The routed repair goes on until its own
# reading gives 0.1 ns.
set eco_setup_target 0.1
# Hold inside a partition reads a few ps worse in flat timing than alone.
set eco_hold_margin 0.05
set eco_scan_hold_margin 0.05
