# The views leave out the SDC's drivers, which the model would otherwise count
# into every arc.
set write_views 1
set clock_tree_built [expr {$::env(VIEW_STAGE) ne "7_detail_place"}]
set previous_stage $::env(VIEW_STAGE)
source flow/load.tcl
set corner $timing_corners

# The views of the routed block take its extracted parasitics. Views of an
# earlier stage, for the top's early checks and trial runs, take estimated
# wires.
switch $previous_stage {
    11_final {
        read_spef $out/11_final.spef
    }
    9_global_route {
        estimate_parasitics -global_routing
    }
    default {
        estimate_parasitics -placement
    }
}

write_timing_model -library_name ${design}_$corner -cell_name $design build/$design/views/${design}_$corner.lib
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers build/$design/views/$design.lef
}
