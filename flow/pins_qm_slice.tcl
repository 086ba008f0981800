# PINS CLEAR OF THE STRAPS
# The M5 straps run to the north edge, where the floorplan places the north
# pins before the grid exists, and a strap over a pin shorts it.
# Each pin that a strap crosses moves to the nearest free M5 track, at least
# a track from any other pin and strap_clearance from every strap.
set strap_clearance 0.1
set layer [[ord::get_db_tech] findLayer $vertical_pin_layer]
set die [$block getDieArea]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMax] >= [$die yMax]} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
}
if {[llength $straps] == 0} {
    error "no $vertical_pin_layer strap reaches the north edge; the grid must come before this step"
}
set clearance [expr {round($strap_clearance * $dbu)}]
proc under_strap {x half_width} {
    foreach strap $::straps {
        lassign $strap x1 x2
        if {$x + $half_width > $x1 - $::clearance && $x - $half_width < $x2 + $::clearance} {
            return 1
        }
    }
    return 0
}

set north_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $layer && [$box yMax] == [$die yMax]} {
                lappend north_pins [list $bterm $pin $box]
            }
        }
    }
}
set pitch [$layer getPitch]
set used [dict create]
foreach entry $north_pins {
    lassign $entry bterm pin box
    dict set used [expr {([$box xMin] + [$box xMax]) / 2}] 1
}

set moved 0
foreach entry $north_pins {
    lassign $entry bterm pin box
    set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![under_strap $x $half_width]} {
        continue
    }
    set found ""
    for {set step 1} {$step < 200 && $found eq ""} {incr step} {
        foreach candidate [list [expr {$x - $step * $pitch}] [expr {$x + $step * $pitch}]] {
            if {[under_strap $candidate $half_width]} continue
            if {[dict exists $used $candidate] || [dict exists $used [expr {$candidate - $pitch}]] || [dict exists $used [expr {$candidate + $pitch}]]} continue
            set found $candidate
            break
        }
    }
    if {$found eq ""} {
        error "no free track near [$bterm getName]"
    }
    dict unset used $x
    dict set used $found 1
    set y1 [$box yMin]
    set y2 [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {$found - $half_width}] $y1 [expr {$found + $half_width}] $y2
    incr moved
}
puts "north pins moved off the straps: $moved of [llength $north_pins]"
