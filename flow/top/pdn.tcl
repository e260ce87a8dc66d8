# Top power grid

# supply pins of cells and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails, upright TopMetal1 and flat TopMetal2 straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# TopMetal2 straps join each partition's TopMetal1 supply pins
define_pdn_grid -name part -macro -cells bittern_part -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid part -layers {TopMetal1 TopMetal2}
