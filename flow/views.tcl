# The views leave out the SDC's drivers, which the model would otherwise count
# into every arc.
set write_views 1
set previous_stage 7_detail_place
source flow/load.tcl
set corner $timing_corners
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design build/$design/views/${design}_$corner.lib
if {$corner eq "TT"} {
    write_abstract_lef build/$design/views/$design.lef
}
