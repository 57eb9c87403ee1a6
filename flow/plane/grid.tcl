# POWER GRID
# Rails on M1 and M2, straps on M5 and M6, and the M6 straps are the
# block's supply pins. Each SRAM joins the M5 straps over it from its M4
# supply bars.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# This M5 offset keeps every strap clear of the ends of the SRAM supply
# bars, where a strap would find no room for a via.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.72
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -macro -cells {fakeram.*} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
