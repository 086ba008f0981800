# REGISTER REGIONS
# The clk reset synchronizer feeds the handshake flops and the reset copies of
# every core port, from the south end of the die to the north. Left to the
# placer, it stood beside the reset pin in the north strip, and its output
# missed the cycle at the ports of slice 0. It is held in a region beside the
# clock trunk at mid-height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_height [expr {[[[ord::get_db] findMaster qm_slice] getHeight] / double($dbu)}]

set slice_bottom {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qm_slice"} {
        lappend slice_bottom [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    }
}
set slice_bottom [lsort -real $slice_bottom]

# Members are named by prefix. The database escapes the brackets of
# hierarchical names, which are compared without the escapes.
proc hold_in_region {name x1 y1 x2 y2 prefixes} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $::dbu)} }]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$::block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $inst_name]} {
                $group addInst $inst
                incr members
            }
        }
    }
    if {$members == 0} {
        error "region $name: no instance named $prefixes"
    }
    puts [format "region %s: %d registers in %.1f %.1f %.1f %.1f" $name $members $x1 $y1 $x2 $y2]
}

# The detailed placer keeps every other cell out of a region, so each region
# is a small square of side region_size.
set region_size 6.0

set x [expr {($edge_strip - $region_size) / 2}]
set y [expr {[lindex $slice_bottom 2] - ($slice_channel + $region_size) / 2}]
hold_in_region reset_synchronizer $x $y [expr {$x + $region_size}] [expr {$y + $region_size}] [list "u_reset_sync."]
