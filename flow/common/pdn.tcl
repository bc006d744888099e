# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, straps and mesh
# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
# M6 and M7 come every 10.8 um, so that a class map, narrower than the old 21.6 um pitch, has a path up
# to the mesh beside it: at 21.6 um its 1.5 mW crossed one M6 to M7 via array and dropped 5.4% on VSS.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 16.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 16.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Spread the cuts: the generated arrays break the via spacing rules above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the macros on M5
# Dense straps reach the macros' M4 supply pins.
# Keep its halo inside the row cut, so that the rails beside a macro still meet core straps.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
