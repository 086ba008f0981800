proc split_clock_net {driver {prefix clock_split}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set net [$driver getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
            lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    if {[llength $loads] < 3} {
        return 0
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set centres {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 1 }]] / double([llength $part]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 2 }]] / double([llength $part]))}]
        set name [incr ::clock_splits]
        set buffer [odb::dbInst_create $block [$db findMaster $::clock_root_buffer] ${prefix}_$name]
        set part_net [odb::dbNet_create $block ${prefix}_net_$name]
        $part_net setSigType CLOCK
        foreach load $part {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $part_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $part_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend centres $x $y
    }
    lassign $centres x1 y1 x2 y2
    set inst [$driver getInst]
    $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    return 1
}

# Worst slew over the pins of each clock net, at the slowest corner loaded,
# keyed by the net's driver.
proc clock_net_slews {} {
    sta::worst_slack_cmd max
    set slews {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew $edge max]])}]
                }
            }
        }
        if {$driver ne ""} {
            dict set slews $driver $worst
        }
    }
    return $slews
}

# A clock net above the target takes the next larger buffer, or is cut in
# two halves when its driver is already the largest or it misses by half as
# much again, as in the tree stage. Nets whose driver is no buffer are left.
proc repair_clock_slew {target prefix} {
    set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set grown 0
    set split 0
    set left 0
    dict for {driver slew} [clock_net_slews] {
        if {$slew <= $target} continue
        set inst [$driver getInst]
        set size [lsearch $sizes [[$inst getMaster] getName]]
        if {$size >= 0 && ($slew > 1.5 * $target || $size == [llength $sizes] - 1) && [split_clock_net $driver $prefix]} {
            incr split
        } elseif {$size >= 0 && $size < [llength $sizes] - 1} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
            incr grown
        } else {
            puts [format "clock net %s left at %.1f ps, driven by %s" [[$driver getNet] getName] $slew [[$inst getMaster] getName]]
            incr left
        }
    }
    puts [format "clock nets above %.0f ps: %d drivers grown, %d nets cut, %d left" $target $grown $split $left]
    return [expr {$grown + $split}]
}
