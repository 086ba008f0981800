# CORE GRID
# M9 straps run under the bump columns and M8 straps under the bump rows and
# halfway between them. M7 over the slices is held to about a tenth of its
# tracks, since the request and response buses need the rest.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 16.0 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch [expr {$bump_pitch / 2}] -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch $bump_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between the wide straps above M6 take the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# Each slice brings its supply up on M5 straps, which the M6 straps cross.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells qm_slice -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slice -layers {M5 M6}

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
