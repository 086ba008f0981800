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
    if {[regexp {^core(\d)_} $bterm -> core]} {
        lappend core_ports($core) $bterm
    } elseif {$bterm ne "clk"} {
        lappend north $bterm
    }
}
for {set core 0} {$core < 8} {incr core} {
    set bottom [lindex $slice_bottom [expr {$core % 4}]]
    set side [expr {$core < 4 ? "left" : "right"}]
    set_io_pin_constraint -region $side:[expr {$bottom + 2}]-[expr {$bottom + $slice_height - 2}] -pin_names $core_ports($core)
}
set trunk [expr {[lindex $slice_bottom 2] - $slice_channel / 2}]
set_io_pin_constraint -region left:[expr {$trunk - 1}]-[expr {$trunk + 1}] -pin_names clk
set_io_pin_constraint -region top:2-[expr {$die_width - 2}] -pin_names $north
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance 2
