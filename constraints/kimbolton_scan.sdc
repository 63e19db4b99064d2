set mode scan

# SCAN SHIFT
# Test mode puts the adc_dco and spi_sclk flops on clk through the clock
# muxes, and the shift enable holds every scan flop on its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] kimbolton.sdc]
