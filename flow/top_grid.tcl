# Top level power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the strip, M7 straps down to them and to the slices, and a mesh
# on M8 and M9 that the bumps feed. The six slices draw about 1.1 A, so M8
# and M9 carry straps of the layers' widest legal width (2 um) at 1 um
# spacing, a pair every 6 um: no M7 strap then carries a slice's current
# further than 3 um, and each bump lands on three straps of its rail. A
# slice's current reaches the M7 straps along its own M6 pins, 0.288 um
# wide at 1.3 ohm/um, which held most of the drop with the M7 pairs 10.8 um
# apart, so the pairs stand every 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
# The cut pitch keeps the stacked vias 48 nm apart, as the deck's V6
# spacing asks; the default packs them 34 nm apart.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 8 -max_columns 8

# Join each slice's M6 supply pins from the M7 straps over it. The cut pitch
# keeps the vias 45 nm apart, as the deck's V6 spacing asks.
define_pdn_grid -macro -cells {hqs_slice} -name slices -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
