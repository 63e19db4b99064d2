# Bad input for make reset-sim-bad: the science clock divider loses its
# reset, so it starts unknown and toggles an unknown value for ever. Applied
# with sed -f to the chip's 1_synth.v. The four-state reset simulation must
# fail on sci_clk.
/u_frame_writer\.clock_divider_reg /,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
