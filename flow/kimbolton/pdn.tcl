# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE RING AND GRID
# The ring takes the 25 um between the pads and the core and is fed by the
# eight core supply pairs. The north band has no pair of its own and draws
# through the TopMetal2 straps from the east and west pads.
define_pdn_grid -name core -voltage_domains Core
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 2.0 -core_offsets 3.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.64 -spacing 4.56 -pitch 50.40 -offset 10.08 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -spacing 4.00 -pitch 50.40 -offset 10.08 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
define_pdn_grid -name sram -macro -grid_over_boundary \
  -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -spacing 2.20 -pitch 8.00 -offset 2.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITIONS
# The partitions bring their supply up as TopMetal1 pins. The chip's TopMetal2
# straps pass over them and only the vias between the two are added here.
define_pdn_grid -name partition -macro -cells lane_pair
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
