set_input_delay -clock clk -max 2.0 [get_ports frame_strobe]
set_input_delay -clock clk -min 0.0 [get_ports frame_strobe]
