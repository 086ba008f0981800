set previous_stage 4_pdn
source flow/load.tcl
if {[file exists flow/regions_$design.tcl]} {
    source flow/regions_$design.tcl
}

# A level with regions has timing-driven placement only estimate its
# buffers. A buffer that it keeps belongs to no region, and with the core
# ports held in regions such buffers are pushed to and fro while the wire
# length grows several times over.
set keep_buffers {}
if {[llength [[ord::get_db_block] getGroups]]} {
    set keep_buffers {-keep_resize_below_overflow 0}
}
set timing_args [expr {$placement_timing_driven ? [list -timing_driven {*}$keep_buffers] : {}}]
# A level may damp the placer's steps (placement_max_phi_coef, the placer's
# default 1.05).
set phi_args [expr {[info exists placement_max_phi_coef] ? [list -max_phi_coef $placement_max_phi_coef] : {}}]
global_placement -density $placement_density {*}$timing_args {*}$phi_args -routability_driven -pad_left 1 -pad_right 1

# Timing-driven placement adds buffers, which need their supplies.
global_connect

write_db $out/5_global_place.odb
