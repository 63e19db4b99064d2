# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets as well, so leaf clusters
# stay at 8 sinks and the trunk is buffered every 100 um.
set sram_clock_pins [detach_sram_clocks $clock_port]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -dont_use_dummy_load
puts "sram clock buffers [attach_sram_clocks $clock_port $sram_clock_pins]"
