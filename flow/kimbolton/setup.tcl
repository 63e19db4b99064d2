# CLOCK AND TEST PORTS
# The chip's own flops join the four chains in a later stage, together with
# the lockup latches where a chain changes clock branch. Each chain will run
# from its adc_data pad through a quarter of these flops into a partition's
# scan input, for example {u_pad_adc_data0.u_cell/p2c u_pair0/scan_in[0]},
# and the synchronizers stay off the chains.
set clock_port clk
set scan_enable_port u_pad_scan_en.u_cell/p2c
set scan_chains {}
set scan_exclude {*u_sync* *reset_sync*}

# KEEP-OUTS
# The same two rows as in the partition, around the SRAMs and the partitions.
set macro_halo_x 8.16
set macro_halo_y 7.56

# PLACEMENT
set place_density 0.45
set cell_padding 1
