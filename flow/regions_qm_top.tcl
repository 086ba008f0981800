# REGISTER REGIONS
# The clk reset synchronizer feeds the handshake flops and the reset copies of
# every core port, from the south end of the die to the north. It is held in
# a region beside the clock trunk at mid-height, because beside the reset pin
# in the north strip, where the placer would put it, its output misses the
# cycle at the ports of slice 0.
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
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Members are named by prefix. The database escapes the brackets of
# hierarchical names, which are compared without the escapes.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc hold_in_region {name x1 y1 x2 y2 members} {
    if {[llength $members] == 0} {
        error "region $name has no members"
    }
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $::dbu)} }]
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $members {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    }
    puts [format "region %s: %d instances, %.0f um2 in %.1f %.1f %.1f %.1f (%.0f%%)" $name [llength $members] $area $x1 $y1 $x2 $y2 \
        [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}

proc named {prefixes} {
    set found {}
    foreach inst [$::block getInsts] {
        set inst_name [plain_name $inst]
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $inst_name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# The detailed placer keeps every other cell out of a region, so each region
# is a small square of side region_size.
set region_size 6.0

set x [expr {($edge_strip - $region_size) / 2}]
set y [expr {[lindex $slice_bottom 2] - ($slice_channel + $region_size) / 2}]
hold_in_region reset_synchronizer $x $y [expr {$x + $region_size}] [expr {$y + $region_size}] [named [list "u_reset_sync."]]

# CORE PORTS
# Each port stands in the side strip beside the slice that its core faces,
# between its pins and the slice's pins. Left free, a port can be placed in
# the north strip or beside another port's slice, and its own nets then cross
# the slices on M6 and M7 beside the buses. The strip rows level with the
# channels stay free for bus repeaters and clock taps.
#
# Registers carry the names of their port, its pins or its request bus. The
# combinational cells that synthesis named afresh join the port whose cells
# alone they share nets with, in rounds from the registers outwards. A cell
# beside a slice pin joins too, since the lane decoders of a port sit between
# the slice's pins and the port. Left outside, they crowd the channels and
# global placement diverges. The logic of the north strip grows from
# its own registers alike, so that none of it is drawn into a port.
source flow/ports_qm_top.tcl
# Register stages on the long flights stand in the channel rows, each where
# the flight with logic at its end is the shorter one. Channel c is the row
# above slice c. A lane stage stands at its side's end of the row beside the
# ports it serves, since the port's slot and head logic follows it, and a
# stage in the middle of the row leaves hundreds of microns and nine logic
# levels to the port within the cycle. A wake stage of a port stands at its
# side's end, and the shared stages at the middle.
proc channel_stage_of {name} {
    if {[regexp {^g_lane_stage\[(\d)\]\.} $name -> lane]} {
        set channel [dict get {0 2 1 2 2 0 3 0} [expr {$lane % 4}]]
        return "stage_${channel}_[expr {$lane < 4 ? "west" : "east"}]"
    }
    if {[regexp {^g_wake_stage\[(\d)\]\.} $name -> core]} {
        return "stage_2_[expr {$core < 4 ? "west" : "east"}]"
    }
    if {[regexp {^g_slice_wake_stage\[} $name]} {
        return stage_2_middle
    }
    if {[regexp {^(status_stage_|config_stage_|u_config_stage_gate|u_config_read_gate)} $name]} {
        return stage_1_middle
    }
    return ""
}

# Instances on the signal nets of an instance, itself included, over nets
# of at most the given number of pins.
proc signal_neighbours {inst fanout_limit} {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fanout_limit} {
            continue
        }
        foreach other [$net getITerms] {
            lappend neighbours [$other getInst]
        }
    }
    return $neighbours
}

set port_of [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set core [core_port_of $inst]
    if {$core ne ""} {
        dict set port_of $inst $core
    } elseif {[set stage [channel_stage_of $name]] ne ""} {
        dict set port_of $inst $stage
    } elseif {[regexp {^(u_(wake|config|apb|tap|test|top_mbist|reset|preset)|(cross|cfg|apb|top_bist|slice_wake)_|config_active|north_reset_copy|rst_n_logic|g_slice_reset)} $name]} {
        dict set port_of $inst north
    }
}
set port_fanout_limit 24
for {set round 1} {$round <= 12} {incr round} {
    set joined {}
    foreach inst [$block getInsts] {
        if {[dict exists $port_of $inst] || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set ports {}
        foreach neighbour [signal_neighbours $inst $port_fanout_limit] {
            if {[dict exists $port_of $neighbour] && ![string match stage_* [dict get $port_of $neighbour]]} {
                lappend ports [dict get $port_of $neighbour]
            }
        }
        set ports [lsort -unique $ports]
        if {[llength $ports] == 1} {
            lappend joined $inst $ports
        }
    }
    if {[llength $joined] == 0} {
        break
    }
    dict for {inst core} $joined {
        dict set port_of $inst $core
    }
}
# SHARED CELLS
# A cell that ports of one side share, such as a lane bit's inverter that
# feeds two ports' slots, joins the port beside the slice that it reads or
# drives, or else the port with most of its neighbours. Left free, such a
# cell can be placed at the far end of the die from the slots that it feeds.
set shared_fanout_limit 200
set shared 0
foreach inst [$block getInsts] {
    if {[dict exists $port_of $inst] || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    set cores {}
    set slices {}
    foreach neighbour [signal_neighbours $inst $shared_fanout_limit] {
        if {[[$neighbour getMaster] getName] eq "qm_slice"} {
            lappend slices [lsearch -exact [lsort -real $slice_bottom] [expr {[lindex [$neighbour getLocation] 1] / double($dbu)}]]
        } elseif {[dict exists $port_of $neighbour]} {
            lappend cores [dict get $port_of $neighbour]
        }
    }
    if {"north" in $cores} {
        continue
    }
    set cores [lsearch -all -inline -regexp $cores {^\d$}]
    if {[llength $cores] == 0} {
        continue
    }
    set sides [lsort -unique [lmap core $cores { expr {$core / 4} }]]
    if {[llength $sides] != 1} {
        continue
    }
    set slices [lsort -unique $slices]
    if {[llength $slices] == 1} {
        set core [expr {[lindex $slices 0] + 4 * [lindex $sides 0]}]
    } else {
        set counts [dict create]
        foreach core $cores {
            dict incr counts $core
        }
        set core [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    }
    dict set port_of $inst $core
    incr shared
}
puts "shared cells joined to a port: $shared"

set members [dict create]
dict for {inst core} $port_of {
    dict lappend members $core $inst
}
puts "north strip logic kept out of the port regions: [llength [dict get $members north]] instances"
for {set core 0} {$core < 8} {incr core} {
    set bottom [lindex $slice_bottom [expr {$core % 4}]]
    if {$core < 4} {
        set x1 $core_margin
        set x2 [expr {$edge_strip - $macro_halo}]
    } else {
        set x1 [expr {$die_width - $edge_strip + $macro_halo}]
        set x2 [expr {$die_width - $core_margin}]
    }
    hold_in_region core_port$core $x1 $bottom $x2 [expr {$bottom + $slice_height}] [dict get $members $core]
}

# CHANNEL STAGES
# Each group of stage registers is held in a box of the channel row sized
# for half its area, clear of the slices' keep-outs. A stage holds only its
# own registers and clock gates: the logic that reads a stage belongs to the
# port behind it, and a stage draws no cell into its region.
set stage_density 0.5
dict for {key members} $members {
    if {![regexp {^stage_(\d)_(\w+)$} $key -> channel place]} continue
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set y1 [expr {[lindex $slice_bottom $channel] + $slice_height + $macro_halo}]
    set y2 [expr {[lindex $slice_bottom [expr {$channel + 1}]] - $macro_halo}]
    set width [expr {max(4.0, $area / $stage_density / ($y2 - $y1))}]
    switch $place {
        west {
            set x1 [expr {$edge_strip + $macro_halo}]
        }
        east {
            set x1 [expr {$die_width - $edge_strip - $macro_halo - $width}]
        }
        middle {
            set x1 [expr {($die_width - $width) / 2}]
        }
    }
    hold_in_region $key $x1 $y1 [expr {$x1 + $width}] $y2 $members
}
