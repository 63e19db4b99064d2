set mode scan

# SCAN TEST
# Test mode puts the adc_dco and spi_sclk flops on clk through the clock
# muxes. test_mode is static through every pattern, but the tester moves
# scan_en between shift and capture, 0 to 10 ns after a clk edge like any
# other pin, so it keeps no case value here and shift and capture paths are
# both timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] kimbolton.sdc]
