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

# State banks 0 to 3 go west to east across the middle of the slice.
set states [masters_named fakeregfile_128x64]
lassign [master_size fakeregfile_128x64] state_width state_height
set state_span [expr {4 * $state_width + 2 * $state_pair_channel + $state_middle_gap}]
set state_y [on_row [expr {($die_height - $state_height) / 2}]]
place_pairs $states $state_width $state_y MY R0 [expr {($die_width - $state_span) / 2}] $state_middle_gap $state_pair_channel

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# PIN PLACEMENT
# A bus of eight per-core fields carries core k in its k-th field; cores 0 to
# 3 face the west edge and 4 to 7 the east edge.
set bus_widths [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> bus]} {
        dict incr bus_widths $bus
    }
}
proc core_of {port} {
    regexp {^(\w+)\[(\d+)\]$} $port -> bus bit
    return [expr {$bit / ([dict get $::bus_widths $bus] / 8)}]
}

set west {}
set east {}
set north {}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    set type [[$block findBTerm $port] getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    if {[regexp {^(req_\w+|credit_return)\[} $port]} {
        if {[core_of $port] < 4} {
            lappend west $port
        } else {
            lappend east $port
        }
    } elseif {[string match rsp_west_* $port]} {
        lappend west $port
    } elseif {[string match rsp_east_* $port]} {
        lappend east $port
    } else {
        lappend north $port
    }
}

set band_bottom [expr {$south_y + $token_height + $macro_halo}]
set band_top [expr {$north_y - $macro_halo}]
set north_left [expr {$token_edge_gap + 2 * $token_width + $token_pair_channel}]
set north_right [expr {$die_width - $north_left}]
set_io_pin_constraint -region left:$band_bottom-$band_top -pin_names $west
set_io_pin_constraint -region right:$band_bottom-$band_top -pin_names $east
set_io_pin_constraint -region top:$north_left-$north_right -pin_names $north
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance 2
