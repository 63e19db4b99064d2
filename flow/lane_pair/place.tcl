# GLOBAL PLACEMENT
# Timing-driven mode is left off because it stalled on the swapped scan
# flops of this kit. Routability mode inflates cells near the macro pins.
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding \
  -routability_driven

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_enable_port $scan_exclude $build/scan_chains.txt
