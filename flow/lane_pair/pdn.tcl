# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CELL GRID
# The TopMetal1 straps are the partition's supply pins. The chip joins them
# from TopMetal2, so no ring is built here.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.64 -spacing 4.56 -pitch 50.40 -offset 10.08

# PASSAGE ENDS
# The rows beside the SRAMs end up to 40 um past the last strap of the
# regular pitch, at the SRAM keep-out in the west and at the core edge in the
# east. Those row ends dropped 2.3% on VDD and 2.8% on VSS, so each gets one
# more strap pair about 8 um in from its end.
set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set core_x1 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMax]]
set pair_width [expr {2 * 2.64 + 4.56}]
set west_end [expr {$ram_x - $macro_halo_x}]
foreach end [list $west_end $core_x1] {
  set offset [snap [expr {$end - 8.0 - $pair_width - $core_x0}] 0.48]
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.64 -spacing 4.56 -pitch 50.40 -offset $offset \
    -number_of_straps 1
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 columns, which the
# cell grid never reaches. Metal5 pairs across each macro pick them up.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -spacing 2.20 -pitch 8.00 -offset 2.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
