create_clock -name clk -period 7.2727 [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports no_such_port]
