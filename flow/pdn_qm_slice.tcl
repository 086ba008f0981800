# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 0.3 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# SRAM GRID
# The SRAMs take supply on M4 rails, which the M5 straps cross.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]
