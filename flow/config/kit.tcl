set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir build/lib
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# LIBRARIES
# LVT comes first because the first flavour gives the flops and the clock tree.
set vt_flavours {LVT RVT SLVT}
set corners {SS TT FF}
set corner_roles {SS slow TT typical FF fast}

proc corner_libraries {corner} {
    set files {}
    foreach vt $::vt_flavours {
        foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123 SIMPLE_%s_%s_nldm_211120} {
            lappend files $::library_dir/asap7sc7p5t_[format $group $vt $corner].lib
        }
    }
    return $files
}

# The SRAMs ship one typical view, copied once for each corner under a
# library name of its own, since a timer reads a library only once.
proc macro_libraries {corner} {
    return [lmap name {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        string cat $::library_dir/${name}_$corner.lib
    }]
}

# PHYSICAL VIEWS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs [lmap name $sram_masters { string cat $platform_dir/lef/$name.lef }]
set site asap7sc7p5t

# CELL CHOICES
# DFFHQx4 and DFFLQx4 have no scan twin, and the platform bars the weakest cells.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_L

# CLOCK TREE
# The sign-off bar for ASAP7 clock pins is 60 ps of slew at the typical corner.
set clock_slew_limit 60
set clock_slew_corner TT
set clock_slew_target 55
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# PLACEMENT
set placement_timing_driven 1
# Sites and rows that the legalizer may move a cell after repair.
set legalizer_displacement {500 100}

# ROUTING
# Global routing may leave no congested edge unless a level allows a few.
set route_overflow_limit 0
