# GLOBAL PLACEMENT
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding \
  -routability_driven

# SCAN CHAINS
if {[llength $scan_chains] > 0} {
  stitch_scan_chains $scan_chains $scan_enable_port $scan_exclude $build/scan_chains.txt
}
