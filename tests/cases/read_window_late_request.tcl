# Bad input for the read window check: 2 pF on the read request flop's
# output delays the request past clk at the synchronizer's first flop.
set_load 2.0 [get_nets -of_objects [get_pins u_spi_port.read_toggle_reg/Q]]
