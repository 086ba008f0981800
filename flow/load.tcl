source flow/config/kit.tcl
source flow/config/$::env(DESIGN).tcl
set out build/$design
set_thread_count $thread_count

# LIBRARIES
suppress_message STA 1212
# Setup is repaired at SS and hold at FF, in one session.
set timing_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
    }
    foreach file [macro_libraries $corner] {
        read_liberty -corner $corner $file
    }
    if {[info exists blocks]} {
        foreach block $blocks {
            read_liberty -corner $corner build/$block/views/${block}_$corner.lib
        }
    }
}

read_db $out/$previous_stage.odb

# CONSTRAINTS
set timing_mode flow
read_sdc constraints/$design.sdc
if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# REGION MEMBERS
# The detailed placer keeps every cell out of a region unless it belongs to the
# region's group, so a cell that repair or the tree builder adds inside a
# region joins that group before each legalization.
proc legalize {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set joined 0
    if {[llength $boxes]} {
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach entry $boxes {
                lassign $entry group x1 y1 x2 y2
                if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
        }
        puts "legalize: $joined new cells joined their region"
    }
    detailed_placement
}
