# Tile power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the tile's supply pins, which the top's M7 straps join.
# The M5 straps stand at half the kit's 5.4 um pitch over the whole tile
# and not only over the lanes and the update buffer. Their registers are
# found by name only after placement, while the grid is built before it,
# and once placed they spread over most of the core (lanes at x 31 to
# 74 um, y 22 to 73 um, update buffer at x 4 to 30 um, y 28 to 64 um, from
# the 10th to the 90th percentile on the 81 um tile). Only the access unit
# below them would gain from a sparser grid.
define_pdn_grid -name tile -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The stock via arrays between M5 and M6 meet the spacing rules. Vias above
# M6 (V6 and up, at the top) need -cut_pitch.
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
