# DIE SIZE
proc area_um2 {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $inst]}]
    } else {
        set cell_area [expr {$cell_area + [area_um2 $inst]}]
    }
}

set core_width [expr {$die_width - 2 * $core_margin}]
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set taps_per_row [expr {ceil($core_width / $tap_distance) + 2}]
set core_height [expr {($cell_area + $macro_area) / ($target_utilization * $core_width - $taps_per_row * $tap_area / $row_height)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
# Once the settings give the frozen outline, it no longer follows the area.
if {[info exists die_height]} {
    set core_height [expr {$die_height - 2 * $core_margin}]
}
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO PLACEMENT
proc master_size {name} {
    set master [$::db findMaster $name]
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

proc place_pairs {names width y left_flip right_flip first_x pair_gap channel} {
    foreach {left right} $names {
        place_macro -macro_name $left -location [list $first_x $y] -orientation $left_flip
        place_macro -macro_name $right -location [list [expr {$first_x + $width + $channel}] $y] -orientation $right_flip
        set first_x [expr {$first_x + 2 * $width + $channel + $pair_gap}]
    }
}

# Token banks 0 to 3 go west to east along the north edge and 4 to 7 along
# the south edge. The kit puts every pin on the left edge, so the west macro
# of a pair is mirrored to face its partner, and the south row is flipped so
# that address and control pins face the middle band.
set tokens [masters_named fakeram_256x64]
lassign [master_size fakeram_256x64] token_width token_height
set token_gap [expr {$die_width - 2 * $token_edge_gap - 4 * $token_width - 2 * $token_pair_channel}]
set north_y [on_row [expr {$die_height - $core_margin - $token_corridor - $token_height}]]
set south_y [on_row [expr {$core_margin + $token_corridor}]]
place_pairs [lrange $tokens 0 3] $token_width $north_y MY R0 $token_edge_gap $token_gap $token_pair_channel
place_pairs [lrange $tokens 4 7] $token_width $south_y R180 MX $token_edge_gap $token_gap $token_pair_channel

# State banks 0 to 3 go west to east, one pair at each end of the middle
# band, each pair flush with the inner edge of its side's token channel.
# Between the pairs the band keeps its full 92 um height, 40.6 um wide, for
# the pipelines' crossing traffic. Centred, state SRAMs 1 and 2 would share
# columns with token banks 1, 2, 5 and 6 and leave that traffic 50 um, which
# overflows.
set states [masters_named fakeregfile_128x64]
lassign [master_size fakeregfile_128x64] state_width state_height
set state_first_x [expr {$token_edge_gap + $token_width + $token_pair_channel - 2 * $state_width - $state_pair_channel}]
set state_pair_gap [expr {$die_width - 2 * $state_first_x - 4 * $state_width - 2 * $state_pair_channel}]
set state_y [on_row [expr {($die_height - $state_height) / 2}]]
place_pairs $states $state_width $state_y MY R0 $state_first_x $state_pair_gap $state_pair_channel

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# SIDE PINS
# At the top each core's bus comes down from M7 and turns on M6 onto these M4
# pins. Every side pin has its own track, spread evenly over the whole edge at
# 2.2 pins a um, because global routing offers about 5.3 tracks a um of M6
# over a slice and the turns of a denser band overflow it. A pin in front of
# a token row reaches the middle band through the 5 um corridor between the
# edge and the SRAM, on M3 and M5.
# The pins are bit-sliced: token bit b of the four request buses and of the
# lane stand together, from bit 0 in the south, and the narrow fields follow
# at the north end. The top's core pins follow the same order, so a bit
# crosses a port and every slice at one height, and a port's slots for bit b
# need no vertical wiring of their own. The narrow fields stay clear of the
# state SRAMs, which block both horizontal layers, so that their nets to the
# allocator do not congest the rows above and below those SRAMs.
set port_names [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
proc bus_bits {bus} {
    return [lsearch -all -inline -regexp $::port_names "^${bus}(\\\[\\d+\\\])?\$"]
}
proc core_field {bus core} {
    set bits [bus_bits $bus]
    set width [expr {[llength $bits] / 8}]
    return [lrange $bits [expr {$core * $width}] [expr {($core + 1) * $width - 1}]]
}
proc token_bits {side cores first last} {
    set pins {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        foreach core $cores {
            lappend pins [lindex [core_field req_token $core] $bit]
        }
        lappend pins [format {rsp_%s_token[%d]} $side $bit]
    }
    return $pins
}
proc control_pins {side cores} {
    set pins {}
    foreach core $cores {
        foreach bus {req_valid req_op req_chan req_slot credit_return} {
            lappend pins {*}[core_field $bus $core]
        }
    }
    foreach field {valid core slot status} {
        lappend pins {*}[bus_bits rsp_${side}_$field]
    }
    return $pins
}
foreach side {west east} cores {{0 1 2 3} {4 5 6 7}} {
    set $side [concat [token_bits $side $cores 0 63] [control_pins $side $cores]]
}

# The pins keep a micron from each corner.
set band_bottom [expr {$core_margin + 1.0}]
set band_top [expr {$die_height - $core_margin - 1.0}]
set pin_layer [[ord::get_db_tech] findLayer $horizontal_pin_layer]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
set first_track [expr {int(ceil(($band_bottom * $dbu - $track_origin) / double($track_step)))}]
set last_track [expr {int(floor(($band_top * $dbu - $track_origin) / double($track_step)))}]
# The pins take the pin placer's own size.
set pin_size {0.084 0.024}
foreach side {west east} x [list 0.042 [expr {$die_width - 0.042}]] {
    set pins [set $side]
    set count [llength $pins]
    for {set index 0} {$index < $count} {incr index} {
        set track [expr {$first_track + round($index * ($last_track - $first_track) / double($count - 1))}]
        set y [expr {($track_origin + $track * $track_step) / double($dbu)}]
        place_pin -pin_name [lindex $pins $index] -layer $horizontal_pin_layer -location [list $x $y] -pin_size $pin_size
    }
    puts [format "%s pins: %d on %d tracks from %.3f to %.3f um" $side $count [expr {$last_track - $first_track + 1}] $band_bottom $band_top]
}

# NORTH PINS
# The north pins stand between the two north pairs and over the inner SRAMs'
# ends, since the 7 um between the pairs has fewer free tracks than pins.
# Those that a strap would cross move once the grid exists.
set north {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in [concat $west $east]} {
        continue
    }
    lappend north [$bterm getName]
}
set north_left [expr {$token_edge_gap + 2 * $token_width + $token_pair_channel - 6.0}]
set north_right [expr {$die_width - $north_left}]
set_io_pin_constraint -region top:$north_left-$north_right -pin_names [lsort -dictionary $north]
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance 2
