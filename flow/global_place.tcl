set previous_stage 4_pdn
source flow/load.tcl
if {[file exists flow/regions_$design.tcl]} {
    source flow/regions_$design.tcl
}

global_placement -density $placement_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Timing-driven placement adds buffers, which need their supplies.
global_connect

write_db $out/5_global_place.odb
