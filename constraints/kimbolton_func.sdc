set mode func

# OPERATION
# Both test pins are tied low on the board in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] kimbolton.sdc]
