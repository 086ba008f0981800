# TREE GEOMETRY
set slice_bottom {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        lappend slice_bottom [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    }
}
set slice_bottom [lsort -real $slice_bottom]
set slice_height [expr {[[$db findMaster [lindex $blocks 0]] getHeight] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set channel_y [lmap bottom $slice_bottom { expr {$bottom + $slice_height + $slice_channel / 2} }]
set middle_y [lmap bottom $slice_bottom { expr {$bottom + $slice_height / 2} }]
set spine_x [dict create west $clock_spine_x east [expr {$die_width - $clock_spine_x}]]

proc um_to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

# The mean clock arrival of a block's registers at SS (ps), which the view
# script writes beside the block's timing view. The block's port budgets
# count from it, so the top's registers meet it.
proc block_clock_arrival {master_name} {
    set file build/$master_name/views/${master_name}_SS.arrival
    set stream [open $file]
    set lines [lmap line [split [read $stream] \n] { if {$line eq "" || [string match #* $line]} continue; set line }]
    close $stream
    if {[llength $lines] != 1 || ![string is double -strict [lindex $lines 0]] || [lindex $lines 0] <= 0} {
        error "$file states no mean clock arrival"
    }
    return [lindex $lines 0]
}

# The root above a register, through the buffers and gates of its tree.
proc root_above {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        return ""
    }
    set net [$clock_pin getNet]
    for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
        if {[dict exists $::root_of_net [$net getName]]} {
            return [dict get $::root_of_net [$net getName]]
        }
        if {[catch {driver_of $net} driver]} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc region_means {} {
    set values [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set name [root_above [sta::sta_to_db_inst [$pin instance]]]
        if {$name ne ""} {
            dict lappend values $name [expr {[dict get $corners SS] * 1e12}]
        }
    }
    set means [dict create]
    dict for {name list} $values {
        dict set means $name [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    }
    return $means
}

# A slice's registers arrive at its clock pin's arrival plus their mean
# behind the pin. The pin's arrival is taken at SS midway between early and
# late, as the regions' registers are, and not derated late alone.
proc slice_arrivals {} {
    set arrivals [dict create]
    dict for {name feed} $::feeds {
        lassign $feed iterm behind
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set at_pin [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk SS]
        dict set arrivals $name [expr {$at_pin * 1e12 + $behind}]
    }
    return $arrivals
}

# A delay buffer between a buffer's input and the net that drove it, placed
# at x y (um).
# The resizer makes and removes the delay buffers, because edits made
# through the database alone leave the parasitics inconsistent for the next
# repair (EST-0104).
proc delay_in_front {buffer name x y {master ""}} {
    global block clock_delay_buffer
    if {$master eq ""} {
        set master $clock_delay_buffer
    }
    set driver_net [[$buffer findITerm A] getNet]
    set inserted [insert_buffer -buffer_cell $master -net [$driver_net getName] \
        -load_pins [get_pins [$buffer getName]/A] -location [list $x $y] \
        -buffer_name clock_delay_${name}_ -net_name clock_net_delay_${name}_]
    set delay [$block findInst [get_full_name $inserted]]
    [[$delay findITerm Y] getNet] setSigType CLOCK
    return $delay
}

# Where a region's or feed's delay buffers stand. A port's delay buffers
# stand beside the spine in the channel row above its slice, which the
# regions leave free. At the port's root, level with the slice's middle, the
# port's cells fill the strip, and legalization would spread the buffers
# along it and make the port far later than the balance measured. Every
# other root and feed stands in a channel row or the north strip, so its
# delay buffers stand beside it.
proc delay_place {name front} {
    if {[regexp {^core_port([0-9])$} $name -> core]} {
        set side [expr {$core < 4 ? "west" : "east"}]
        return [list [dict get $::spine_x $side] [lindex $::channel_y [expr {$core % 4}]]]
    }
    lassign [$front getLocation] x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

set balance_tolerance 8.0
set delay_step 16.0

# Delay buffer nearest the spine, or ""
proc chain_front {name} {
    global roots feeds block
    if {[dict exists $roots $name]} {
        set inst [driver_of [dict get $roots $name]]
    } else {
        set inst [driver_of [[lindex [dict get $feeds $name] 0] getNet]]
    }
    set front ""
    while {1} {
        set up [driver_of [[$inst findITerm A] getNet]]
        if {![string match clock_delay_* [$up getName]]} {
            break
        }
        set front $up
        set inst $up
    }
    return $front
}

# Remove the front delay buffer
proc chain_remove_front {name} {
    global clock_padding
    set front [chain_front $name]
    if {$front eq ""} {
        return 0
    }
    set front_name [$front getName]
    set cells [get_cells $front_name]
    if {[llength $cells] != 1} {
        error "clock balance: $front_name not found by the timer"
    }
    remove_buffers $cells
    if {[$::block findInst $front_name] ne "NULL"} {
        error "clock balance: $front_name was not removed"
    }
    dict incr clock_padding $name -1
    return 1
}

# Every region and feed is brought to the latest one that has no delay
# buffer, so that no pass raises the target. The delay of one buffer on a
# chain is measured from the pass before, because a port's first buffers also
# move its feed to the channel row and back. A chain that overshoots loses
# buffers from its front, because a balance that only adds buffers keeps
# raising the target.
proc clock_balance {} {
    global roots feeds block clock_padding balance_tolerance delay_step legalizer_displacement
    # The resizer places a buffer through the legalizer, which a session
    # must have run once (insert_buffer otherwise stops on a division by zero).
    detailed_placement -max_displacement $legalizer_displacement
    set previous [dict create]
    set step [dict create]
    for {set pass 1} {$pass <= 6} {incr pass} {
        set means [dict merge [region_means] [slice_arrivals]]
        set target 0.0
        dict for {name mean} $means {
            set count [expr {[dict exists $clock_padding $name] ? [dict get $clock_padding $name] : 0}]
            if {$count == 0} {
                set target [expr {max($target, $mean)}]
            }
            if {[dict exists $previous $name]} {
                lassign [dict get $previous $name] old_mean old_count
                if {$count != $old_count && abs($mean - $old_mean) > 1.0} {
                    set measured [expr {($mean - $old_mean) / ($count - $old_count)}]
                    if {$measured > 4.0} {
                        dict set step $name $measured
                    }
                }
            }
            dict set previous $name [list $mean $count]
        }
        if {$target == 0.0} {
            set target [tcl::mathfunc::max {*}[dict values $means]]
        }
        set report [format "balance pass %d: target %.1f ps;" $pass $target]
        set changed 0
        dict for {name mean} $means {
            set count [expr {[dict exists $clock_padding $name] ? [dict get $clock_padding $name] : 0}]
            append report [format " %s %.1f/%d" $name $mean $count]
            set per [expr {[dict exists $step $name] ? [dict get $step $name] : $delay_step}]
            set lead [expr {$target - $mean}]
            # A chain loses a buffer only where one buffer less would not
            # leave it early, or the passes swing one buffer either way.
            if {-$lead > max($balance_tolerance, $per - $balance_tolerance) && $count > 0} {
                set remove [expr {min($count, max(1, int(round(-$lead / $per))))}]
                for {set index 0} {$index < $remove} {incr index} {
                    incr changed [chain_remove_front $name]
                }
                continue
            }
            if {$lead <= $balance_tolerance} continue
            set add [expr {max(1, int(round($lead / $per)))}]
            if {[dict exists $roots $name]} {
                set front [driver_of [dict get $roots $name]]
            } else {
                set front [[[lindex [dict get $feeds $name] 0] getNet] getName]
                set front [driver_of [$block findNet $front]]
            }
            lassign [delay_place $name $front] x y
            # A port's chain stands in the channel row and its first buffer
            # drives the wire back to the root at the slice's middle, so that
            # buffer is a root buffer and the later ones join the chain ahead
            # of it, because a delay buffer is too weak for that wire.
            set master ""
            if {[regexp {^core_port} $name]} {
                while {[string match clock_delay_* [[set up [driver_of [[$front findITerm A] getNet]]] getName]]} {
                    set front $up
                }
                if {![string match clock_delay_* [$front getName]]} {
                    set master $::clock_root_buffer
                }
            }
            for {set index 0} {$index < $add} {incr index} {
                dict incr clock_padding $name
                set front [delay_in_front $front $name $x $y $master]
                set master ""
                incr changed
            }
        }
        puts $report
        if {$changed == 0} break
        clock_balance_measure
    }
}

# Each pass measures the buffers where legalization puts them, since the
# stage's later legalization would move them from where they were made.
proc clock_balance_measure {} {
    detailed_placement -max_displacement $::legalizer_displacement
    global_connect
    estimate_parasitics -placement
}

set clock_padding [dict create]

# TREE FROM THE DATABASE
# A later stage finds the regions' roots, the slices' feeds and the chains
# of delay buffers by the names that the tree stage gave them.
proc clock_balance_restore {} {
    global block roots root_of_net feeds clock_padding blocks
    set roots [dict create]
    set root_of_net [dict create]
    foreach net [$block getNets] {
        if {[regexp {^clock_net_region_(north|channel[0-9]+|core_port[0-9]+)$} [$net getName] -> name]} {
            dict set roots $name $net
            dict set root_of_net [$net getName] $name
        }
    }
    set feeds [dict create]
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {$master_name ni $blocks} continue
        set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
        dict set feeds $name [list [$inst findITerm clk] [block_clock_arrival $master_name]]
    }
    set clock_padding [dict create]
    foreach name [concat [dict keys $roots] [dict keys $feeds]] {
        set inst [expr {[dict exists $roots $name] ? [driver_of [dict get $roots $name]] : [driver_of [[lindex [dict get $feeds $name] 0] getNet]]}]
        set count 0
        while {[string match clock_delay_* [[set inst [driver_of [[$inst findITerm A] getNet]]] getName]]} {
            incr count
        }
        dict set clock_padding $name $count
    }
}
