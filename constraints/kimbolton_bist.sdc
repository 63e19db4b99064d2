set mode bist

# MEMORY SELF-TEST
# BIST is started over SPI with both test pins low. Each macro selects its
# BIST port inside, and no arc of its Liberty depends on A_BIST_EN, so no
# further case value changes what is timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] kimbolton.sdc]
