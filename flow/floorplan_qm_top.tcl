# DIE SIZE
set slice_master [$db findMaster qm_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set die_width [expr {$slice_width + 2 * $edge_strip}]
set die_height [expr {$core_margin + 4 * $slice_height + 3 * $slice_channel + $north_strip}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
# Slices 0 to 3 stand from south to north, all unflipped, so that cores k and
# k+4 face slice k.
set slice_bottom {}
foreach name [masters_named qm_slice] {
    set y [expr {$core_margin + [llength $slice_bottom] * ($slice_height + $slice_channel)}]
    place_macro -macro_name $name -location [list $edge_strip $y] -orientation R0
    lappend slice_bottom $y
}

# WAKE SRAMS
# Wake SRAM 0 serves cores 0 to 3 and stands toward the west strip, SRAM 1
# toward the east; both face their pins to the middle of the north strip.
set wake_srams [masters_named fakeregfile_64x64]
set wake_master [$db findMaster fakeregfile_64x64]
set wake_width [expr {[$wake_master getWidth] / double($dbu)}]
set wake_height [expr {[$wake_master getHeight] / double($dbu)}]
set north_bottom [expr {[lindex $slice_bottom end] + $slice_height + $slice_channel}]
set wake_y [on_row [expr {$north_bottom + ($die_height - $core_margin - $north_bottom - $wake_height) / 2}]]
place_macro -macro_name [lindex $wake_srams 0] -location [list [expr {$edge_strip + 10.0}] $wake_y] -orientation MY
place_macro -macro_name [lindex $wake_srams 1] -location [list [expr {$die_width - $edge_strip - 10.0 - $wake_width}] $wake_y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# PIN PLACEMENT
# The ports of core k sit on the long edge that faces it, level with slice k
# for k = 0 to 3 and slice k-4 for k = 4 to 7. clk enters at mid-height, in
# the channel between slices 1 and 2, where the trunk starts.
set north {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {[[$block findBTerm $bterm] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![regexp {^core\d_} $bterm] && $bterm ne "clk"} {
        lappend north $bterm
    }
}

# Core pins are bit-sliced like the slices' side pins: token bits from 0 in
# the south, request and response of each bit together, and the control pins
# at the north end, so that bit b of a request, of its bus and of a response
# lane stands at one height in the port and in every slice. Left to place_pins, a port's
# slots and selects would spread over its whole strip and fill its vertical
# tracks with the port's own nets.
proc core_pin_order {core} {
    set control {}
    foreach field {req_valid req_ready req_op req_chan rsp_valid rsp_ready rsp_status wake_valid wake_ready wake_chan wake_side} {
        set bterm [$::block findBTerm core${core}_$field]
        if {$bterm ne "NULL"} {
            lappend control core${core}_$field
            continue
        }
        for {set bit 0} {[$::block findBTerm "core${core}_$field\[$bit\]"] ne "NULL"} {incr bit} {
            lappend control "core${core}_$field\[$bit\]"
        }
    }
    set tokens {}
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend tokens "core${core}_req_token\[$bit\]" "core${core}_rsp_token\[$bit\]"
    }
    return [concat $tokens $control]
}

# Pins go on tracks spread evenly from y1 to y2 (um), on the west or east
# edge. The top has no straps on its horizontal pin layer.
set core_pin_layer [[ord::get_db_tech] findLayer $horizontal_pin_layer]
set core_pin_width [expr {[$core_pin_layer getWidth] / double($dbu)}]
set core_pin_length 0.192
proc place_core_pins {pins side y1 y2} {
    set grid [[ord::get_db_block] findTrackGrid $::core_pin_layer]
    set pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($::dbu)}]
    set offset [expr {[lindex [$grid getGridPatternY 0] 0] / double($::dbu)}]
    set step [expr {($y2 - $y1) / [llength $pins]}]
    set x [expr {$side eq "west" ? $::core_pin_length / 2 : $::die_width - $::core_pin_length / 2}]
    set index 0
    foreach pin $pins {
        set y [expr {$y1 + ($index + 0.5) * $step}]
        set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $pin -layer $::horizontal_pin_layer -location [list $x $y] \
            -pin_size [list $::core_pin_length $::core_pin_width] -force_to_die_boundary
        incr index
    }
}

# A core's pins span the height of the slice's side pins and a margin above
# and below, which the port's cells fill beside them.
set slice_pin_low 1e9
set slice_pin_high 0
foreach mterm [$slice_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] == 0} {
                set slice_pin_low [expr {min($slice_pin_low, [$box yMin] / double($dbu))}]
                set slice_pin_high [expr {max($slice_pin_high, [$box yMax] / double($dbu))}]
            }
        }
    }
}
set core_pin_margin 20.0
for {set core 0} {$core < 8} {incr core} {
    set bottom [lindex $slice_bottom [expr {$core % 4}]]
    set side [expr {$core < 4 ? "west" : "east"}]
    set y1 [expr {$bottom + max(2.0, $slice_pin_low - $core_pin_margin)}]
    set y2 [expr {$bottom + min($slice_height - 2.0, $slice_pin_high + $core_pin_margin)}]
    place_core_pins [core_pin_order $core] $side $y1 $y2
}

set trunk [expr {[lindex $slice_bottom 2] - $slice_channel / 2}]
set_io_pin_constraint -region left:[expr {$trunk - 1}]-[expr {$trunk + 1}] -pin_names clk
set_io_pin_constraint -region top:2-[expr {$die_width - 2}] -pin_names $north
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance 2
