# Power grid of lpm_top

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 and M2 climb through M5 and M6 straps to a supply mesh on M8
# and M9. M7 is a signal layer, so its straps are sparse, one pair every
# 21.6 um for the vias up to M8. Each rail has an M9 strap every 50 um, where
# the bumps feed it.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants the V6 cuts 45 nm apart, wider than pdngen's default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# Wider M8 to M9 cut pitch, which the layout checks need.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# A tile's supply pins are M6 straps. The M7 straps of the core grid cross
# them and take them down.
define_pdn_grid -name tiles -macro -cells lpm_tile -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# Next-hop SRAMs
# The SRAM supply pins are M4 straps. The core grid's M5 straps run over the
# macro and reach them.
define_pdn_grid -name nexthop_rams -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid nexthop_rams -layers {M4 M5}
