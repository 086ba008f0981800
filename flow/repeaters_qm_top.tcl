# FLIGHT REPEATERS
# A net whose pins span more than 0.9 slice heights (the request buses, the
# response lanes, wake, configuration, scan and status nets between the north
# strip and the slices) gets one repeater in each channel row that it crosses,
# and none elsewhere. Between two channels its wire has no cell to reach and
# can run over the slices on M7, where the top has most of its vertical
# tracks. Left to electrical repair, which estimates every wire with the kit's
# mean signal layer, these nets would take thousands of buffers in the side
# strips, and each bus wire would come down into the strip every 20 to 50 um,
# more than twice the nets that the strip's vertical tracks can carry.
#
# Seen from its driver, a net's repeater in the farthest channel drives the
# pins beyond it, and each nearer one drives the pins up to the next channel
# and the next repeater. Each repeater of a channel and side gets an x of its
# own across the side's half of the die, so that the trunks between channels
# spread over the slice half's M7 tracks, since repeaters that share an x
# overflow M7 along their column. The nets with the least slack get
# the sites nearest the strip, where the detour to the slice's side pins and
# to the ports is shortest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set slice_height [expr {[[[ord::get_db] findMaster qm_slice] getHeight] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set slice_bottom {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qm_slice"} {
        lappend slice_bottom [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    }
}
set slice_bottom [lsort -real $slice_bottom]
if {[llength $slice_bottom] != 4} {
    error "flight repeaters: [llength $slice_bottom] slices found, 4 expected"
}

# Channel c lies between slice c and slice c+1; its rows are those clear of
# the slices' keep-outs.
set channels {}
for {set c 0} {$c < 3} {incr c} {
    set y1 [expr {[lindex $slice_bottom $c] + $slice_height + $macro_halo}]
    set y2 [expr {[lindex $slice_bottom [expr {$c + 1}]] - $macro_halo}]
    lappend channels [list $y1 $y2 [expr {($y1 + $y2) / 2}]]
}

proc flight_pin_position {object} {
    if {[string match *dbITerm* $object]} {
        lassign [$object getAvgXY] ok x y
        if {!$ok} {
            set box [[$object getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    } else {
        set box [$object getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# The name by which the timer knows a load.
proc flight_pin_name {object} {
    if {[string match *dbITerm* $object]} {
        return "[[$object getInst] getName]/[[$object getMTerm] getName]"
    }
    return [$object getName]
}

proc net_terminals {net} {
    set drivers {}
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clocked 1
        }
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers $bterm
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return [list $drivers $loads $clocked]
}

# The timer's objects for loads of a net, found by their names without the
# escapes, which the database and the timer write differently.
proc flight_load_objects {name pins} {
    set on_net [dict create]
    foreach pin [get_pins -of_objects [get_nets $name]] {
        dict set on_net [string map {\\ {}} [get_full_name $pin]] $pin
    }
    set objects {}
    foreach pin $pins {
        set plain [string map {\\ {}} $pin]
        if {[dict exists $on_net $plain]} {
            lappend objects [dict get $on_net $plain]
        } elseif {[llength [set port [get_ports -quiet $plain]]] == 1} {
            lappend objects $port
        } else {
            error "flight repeaters: load $pin of $name not found"
        }
    }
    return $objects
}

set flight_max_loads 64
set flight_min_span [expr {0.9 * $slice_height}]

# WIDE NETS
# A net of more loads over the die's height (the scan enable, the test mode)
# gets a buffer for its loads on each side level with each slice, channel
# rows included, and one for those in the north strip, each at the middle of
# its loads. Left to electrical repair, the scan enable would become one
# chain of about 60 buffers through the die. The net from the driver to these
# buffers is then a flight like the others.
set wide_nets 0
set wide_buffers 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    lassign [net_terminals $net] drivers loads clocked
    if {$clocked || [llength $drivers] != 1 || [llength $loads] <= $flight_max_loads} {
        continue
    }
    set groups [dict create]
    set y_low 1e9
    set y_high -1e9
    foreach load $loads {
        lassign [flight_pin_position $load] x y
        set y_low [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
        set band north
        for {set index 0} {$index < 4} {incr index} {
            if {$y < [lindex $slice_bottom $index] + $slice_height + $slice_channel / 2} {
                set band $index
                break
            }
        }
        set side [expr {$x < $die_width / 2 ? "west" : "east"}]
        dict lappend groups "$band $side" [list $load $x $y]
    }
    if {$y_high - $y_low < $flight_min_span} {
        continue
    }
    set driver [lindex $drivers 0]
    incr wide_nets
    dict for {key members} $groups {
        set x_sum 0.0
        set y_sum 0.0
        set pins {}
        foreach member $members {
            lassign $member load x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
            lappend pins [flight_pin_name $load]
        }
        set name [[$driver getNet] getName]
        set count [llength $members]
        insert_buffer -buffer_cell $flight_repeater -net $name -load_pins [flight_load_objects $name $pins] \
            -location [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]] -buffer_name wide_buffer_ -net_name wide_net_
        incr wide_buffers
    }
}
puts "wide nets: $wide_buffers buffers on $wide_nets nets"

# FLIGHTS
set flights {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    lassign [net_terminals $net] drivers loads clocked
    if {$clocked || [llength $drivers] != 1 || [llength $loads] == 0 || [llength $loads] > $flight_max_loads} {
        continue
    }
    set driver [lindex $drivers 0]
    lassign [flight_pin_position $driver] driver_x driver_y
    set positions {}
    set x_sum $driver_x
    set y_low $driver_y
    set y_high $driver_y
    foreach load $loads {
        lassign [flight_pin_position $load] x y
        lappend positions [list $load $x $y]
        set x_sum [expr {$x_sum + $x}]
        set y_low [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
    }
    if {$y_high - $y_low < $flight_min_span} {
        continue
    }
    set crossed {}
    for {set c 0} {$c < 3} {incr c} {
        set y_channel [lindex $channels $c 2]
        if {$y_low < $y_channel && $y_high > $y_channel} {
            lappend crossed $c
        }
    }
    if {[llength $crossed] == 0} {
        continue
    }
    set side [expr {$x_sum / ([llength $loads] + 1) < $die_width / 2 ? "west" : "east"}]
    lappend flights [list $driver $driver_y $positions $crossed $side]
}

# Sites, ranked by the slack at each net's driver; rows cycle over the
# channel.
estimate_parasitics -placement
set ranked {}
foreach flight $flights {
    set driver [lindex $flight 0]
    if {[string match *dbITerm* $driver]} {
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    } else {
        set pin [get_ports [$driver getName]]
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        set slack 1e9
    }
    lappend ranked [linsert $flight end $slack]
}
set flights [lsort -real -index 5 $ranked]
set sites [dict create]
foreach flight $flights {
    lassign $flight driver driver_y positions crossed side
    foreach c $crossed {
        dict incr sites "$c $side"
    }
}
# The first sites of a channel, for the nets with the least slack, stand in
# the side strip's part of the row, so that those nets run up the strip and
# never turn into the channel. No more than flight_strip_limit of a
# channel's sites stand there, since the strips beside slices 1 and 2 also
# carry their ports' own vertical wiring. Every other net turns between the strip and
# its repeater over the slice half, and the router makes those turns in the
# channel rows, where they congest the row.
set lattice [dict create]
dict for {key count} $sites {
    lassign $key c side
    lassign [lindex $channels $c] y1 y2
    set rows [expr {max(1, int(($y2 - $y1) / $row_height) - 1)}]
    set in_strip [expr {min(int($flight_strip_share * $count), $flight_strip_limit)}]
    set strip_near [expr {$side eq "west" ? $edge_strip - 1.0 : $die_width - $edge_strip + 1.0}]
    set strip_far [expr {$side eq "west" ? 1.0 : $die_width - 1.0}]
    set x_near [expr {$side eq "west" ? $edge_strip + $macro_halo + 1.0 : $die_width - $edge_strip - $macro_halo - 1.0}]
    set x_far [expr {$side eq "west" ? $die_width / 2 - 1.0 : $die_width / 2 + 1.0}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        if {$index < $in_strip} {
            set x [expr {$strip_near + ($index + 0.5) * ($strip_far - $strip_near) / $in_strip}]
        } else {
            set x [expr {$x_near + ($index - $in_strip + 0.5) * ($x_far - $x_near) / ($count - $in_strip)}]
        }
        lappend points [list $x [expr {$y1 + (($index % $rows) + 0.5) * $row_height}]]
    }
    dict set lattice $key $points
    puts [format "flight repeaters: channel %d %s: %d on %d rows, %d of them in the strip" $c $side $count $rows $in_strip]
}

set flight_count 0
set flight_nets 0
foreach flight $flights {
    lassign $flight driver driver_y positions crossed side
    incr flight_nets
    # Channels north of the driver, nearest first, and those south of it.
    set north {}
    set south {}
    foreach c $crossed {
        if {[lindex $channels $c 2] > $driver_y} {
            lappend north $c
        } else {
            set south [linsert $south 0 $c]
        }
    }
    foreach direction {north south} {
        set chain [set $direction]
        set sign [expr {$direction eq "north" ? 1 : -1}]
        set next_input ""
        set beyond [expr {$sign * 1e9}]
        for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
            set c [lindex $chain $i]
            set y_channel [lindex $channels $c 2]
            set pins {}
            foreach position $positions {
                lassign $position load x y
                if {$sign * ($y - $y_channel) > 0 && $sign * ($beyond - $y) > 0} {
                    lappend pins [flight_pin_name $load]
                }
            }
            if {$next_input ne ""} {
                lappend pins $next_input
            }
            set beyond $y_channel
            if {[llength $pins] == 0} {
                continue
            }
            # An inserted buffer can take over the net's name, where a port
            # is among its loads, so the net is found from the driver.
            set name [[$driver getNet] getName]
            set objects [flight_load_objects $name $pins]
            set points [dict get $lattice "$c $side"]
            dict set lattice "$c $side" [lrange $points 1 end]
            lassign [lindex $points 0] x y
            incr flight_count
            # insert_buffer appends a number to the names it is given.
            set buffer [insert_buffer -buffer_cell $flight_repeater -net $name -load_pins $objects \
                -location [list $x $y] -buffer_name flight_repeater_ -net_name flight_net_]
            set next_input "[get_full_name $buffer]/A"
        }
    }
}
puts "flight repeaters: $flight_count on $flight_nets nets"

# FLIGHT NETS
# Every net that a repeater drives or loads runs on M6 and M7 beside and over
# the slices. Estimated on the kit's mean signal layer, repair would put
# buffers on them in the side strips, and the nets would run from a repeater
# down into the strip and back. These nets are held from the
# first electrical repair here, and the placement stage then repairs them on
# their own layers. Timing repair cannot hold them, since its pin swaps
# disconnect pins of held nets (ODB-0372).
set flight_nets {}
foreach net [flight_nets] {
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend flight_nets $net
    }
}
puts "flight nets held from repair: [llength $flight_nets]"
