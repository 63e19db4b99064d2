source flow/kimbolton/interfaces.tcl
source flow/kimbolton/scan.tcl

# CLOCK AND TEST PORTS
set clock_port clk
set scan_enable_port u_pad_scan_en.u_cell/p2c

# SCAN CHAINS
# Chain k starts on the net scan_in[k], the adc_data[k] pad gated by
# test_mode, runs through a quarter of the chip's own flops and goes on into
# a partition chain. The receiver flops, on the branch of the adc_dco clock
# mux, lie at the west pads where every chain starts, so each chain takes
# its share of them first.
set scan_chains {
  {scan_in[0] u_pair0/scan_in[0]}
  {scan_in[1] u_pair0/scan_in[1]}
  {scan_in[2] u_pair1/scan_in[0]}
  {scan_in[3] u_pair1/scan_in[1]}
}
set scan_first_branch u_adc_clock_mux*

# The tester holds a scan input for 0 ns after the clock pin, and the first
# flop's clock comes 1.5 to 3 ns later. The flow repairs hold only in the
# functional mode, where these nets are constant, so each scan input gets
# four delay cells (about 2.8 ns slow and 1.2 ns fast) ahead of its first
# flop.
set scan_input_delay 4

# Scan times every pin against clk with no minimum delay, so hold from the
# pins is repaired in that mode as well, after the functional repair. The
# hold exceptions that rst_n and frame_sync carry in operation are lifted
# for it.
set input_hold_sdc constraints/kimbolton_scan.sdc
set input_hold_exceptions {rst_n frame_sync}
set input_hold_test_pins {test_mode scan_en}

# scan_en moves 0 to 10 ns after clk in scan test and reaches every scan
# enable through one tree, so hold from it is repaired with delay cells at
# the tree's root (0.23 ns a cell at the fast corner) after global routing.
# A trial global route read -2.17 ns. The margin covers the routed wires.
set scan_enable_hold_margin 0.2

# After global routing the read request's lead over clk at the
# synchronizer's first flop gets delay cells (add_read_request_delays in
# interfaces.tcl): no corner's shortest lead under the first figure, in ns,
# and the middle of the slow corner's leads near the second. The read window
# allows 0 to 1 ns. On run full-20's chip the estimate at global routing
# read the slow leads 0.07 to 0.15 ns shorter than the final database, and
# 0.63 ns apart against 0.55 ns, so the middle is set under 0.5 ns.
set read_request_window {0.02 0.42}
# The fix stage sizes those cells again on the extracted chip: every
# corner's leads within the first and last figures, and the middle of the
# slow corner's near the second (trim_read_request_delays).
set read_request_trim {0.1 0.5 0.9}

# Nets that only scan mode drives, such as the gated scan inputs, get
# electrical repair with these pins' case analysis lifted, and the routed
# repair counts the core pins over slew or capacitance limits as misses.
set repair_test_pins {test_mode scan_en}
set eco_electrical_rounds 1

# Both stages of every synchronizer, and the reset synchronizers, stay off
# the chains. The Gray pointer flops under u_sync_write_gray that end in d
# are the receiver's own write pointer, named after the port they feed.
set scan_exclude {
  *u_core_reset_sync.*
  *u_adc_reset_sync.*
  u_sync_frame.stage_reg
  frame_sync_synced_reg
  *u_sync_write_gray.stage*
  *u_sync_write_gray.q*
  *u_sync_request.stage*
  *toggle_synced*
}

# FORWARDED INTERFACES
set forwarded_ports {dac_* row_* sci_*}
set forwarded_clocks {dac_clk sci_clk}
set forwarded_clock_buffers {dac_clk u_dac_out.u_dac_clk_buf sci_clk u_frame_writer.u_sci_clk_buf}

# KEEP-OUTS
# The same two rows as in the partition, around the SRAMs and the partitions.
set macro_halo_x 8.16
set macro_halo_y 7.56

# SPARE CELLS
# A six by six grid over the core, less the points on the partitions, the
# SRAMs and the pads, and one group at each SRAM's pin edge.
set spare_columns 6
set spare_rows 6
set spare_clock u_pad_clk.u_cell/p2c

# PLACEMENT
set place_density 0.45
set cell_padding 1

# ROUTING LAYERS
# Two gcells on Metal3 above the science SRAM's pin edge stood one track
# over in a trial of release 2.0, so the layers above Metal2 keep 12% back,
# as in the partition.
set upper_layer_adjustment 0.12

# ANTENNA REPAIR
# Diodes only, no jumpers. In a trial of release 2.0 the router's repair put
# a Metal4 jumper between the partition input bist_addr[3] and its chip-side
# diode, so that on Metal3 the partition's gate saw its pin's wire without
# the diode, and the stricter antenna reading gave 392.0. With diodes only,
# a trial on the same build read 202.1 at worst (limit 220).
set antenna_repair_options {-diode_only}

# ROUTED REPAIR
# The flow margins on SRAM paths and partition inputs count against this.
set eco_setup_target 0.05
# The flow reads the chip's hold optimistically where clocks are muxed or
# divided, since it loads both corners: a scan-mode path into the receiver
# read -0.013 ns in flat timing after a repair to 0.05 ns, and the science
# SRAM inputs -0.006 ns after a repair to 0.03 ns, in trial runs before
# run full-7.
set eco_hold_margin 0.08
set eco_scan_hold_margin 0.1
# Up to five routed repair rounds (the flow's default is three), and no pin
# swaps on the routed chip.
set eco_rounds 5
set eco_skip_pin_swap 1
