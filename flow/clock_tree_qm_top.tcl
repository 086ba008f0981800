# TRUNK, SPINES AND TAPS
# clk enters on the west edge in the channel between slices 1 and 2. The trunk
# runs along that channel to the middle of the die and back out to both side
# strips. A spine in each strip climbs north and south, with a tap in every
# channel row and a repeater level with each slice's middle, so that no spine
# wire is longer than about 90 um. Each region's own tree hangs from a root
# beside the spine repeater at its height.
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

# A clock buffer at x y (um) driven from a net; returns its output net.
proc clock_buffer {name master driver_net x y} {
    global block db
    set buffer [odb::dbInst_create $block [$db findMaster $master] clock_buffer_$name]
    set net [odb::dbNet_create $block clock_net_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [um_to_dbu $x] [um_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $net
}

set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set trunk_y [lindex $channel_y 1]

set root_net [clock_buffer root $clock_root_buffer $port_net 1.0 $trunk_y]
set middle_net [clock_buffer trunk $clock_root_buffer $root_net [expr {$die_width / 2}] $trunk_y]
set taps [dict create]
set spines [dict create]
foreach side {west east} {
    set x [dict get $spine_x $side]
    set tap1 [clock_buffer ${side}_tap1 $clock_root_buffer $middle_net $x [lindex $channel_y 1]]
    set spine1 [clock_buffer ${side}_spine1 $clock_root_buffer $tap1 $x [lindex $middle_y 1]]
    set tap0 [clock_buffer ${side}_tap0 $clock_root_buffer $spine1 $x [lindex $channel_y 0]]
    set spine0 [clock_buffer ${side}_spine0 $clock_root_buffer $tap0 $x [lindex $middle_y 0]]
    set spine2 [clock_buffer ${side}_spine2 $clock_root_buffer $tap1 $x [lindex $middle_y 2]]
    set tap2 [clock_buffer ${side}_tap2 $clock_root_buffer $spine2 $x [lindex $channel_y 2]]
    set spine3 [clock_buffer ${side}_spine3 $clock_root_buffer $tap2 $x [lindex $middle_y 3]]
    set tap3 [clock_buffer ${side}_tap3 $clock_root_buffer $spine3 $x [lindex $channel_y 3]]
    dict set taps $side [list $tap0 $tap1 $tap2 $tap3]
    dict set spines $side [list $spine0 $spine1 $spine2 $spine3]
}

# REGION ROOTS
# A port's root stands beside the spine repeater level with its slice. Each
# channel row has a root at its middle for the registers placed there, fed
# from the west tap of that row, and the north strip has one at its middle,
# fed from the top of the west spine.
set roots [dict create]
for {set core 0} {$core < 8} {incr core} {
    set slice [expr {$core % 4}]
    set side [expr {$core < 4 ? "west" : "east"}]
    dict set roots core_port$core [clock_buffer region_core_port$core $clock_root_buffer \
        [lindex [dict get $spines $side] $slice] [dict get $spine_x $side] [lindex $middle_y $slice]]
}
for {set channel 0} {$channel < 3} {incr channel} {
    dict set roots channel$channel [clock_buffer region_channel$channel $clock_root_buffer \
        [lindex [dict get $taps west] $channel] [expr {$die_width / 2}] [lindex $channel_y $channel]]
}
set north_bottom [expr {[lindex $slice_bottom 3] + $slice_height + $slice_channel}]
dict set roots north [clock_buffer region_north $clock_root_buffer [lindex [dict get $taps west] 3] \
    [expr {$die_width / 2}] [expr {($north_bottom + $die_height) / 2}]]
set root_of_net [dict create]
dict for {name net} $roots {
    dict set root_of_net [$net getName] $name
}

# Every sink of the port net moves to a root: a port's registers and gates to
# their region's root, any other sink to the nearest channel or north root.
set root_places [dict create]
dict for {name net} $roots {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set root_places $name [[$iterm getInst] getLocation]
        }
    }
}
source flow/ports_qm_top.tcl
set region_sinks [dict create]
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clock_buffer_* [$inst getName]]} continue
    set core [core_port_of $inst]
    if {$core ne ""} {
        set name core_port$core
    } else {
        lassign [$inst getLocation] x y
        set name ""
        set nearest 1e15
        dict for {root place} $root_places {
            if {[string match core_port* $root]} continue
            set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
            if {$distance < $nearest} {
                set nearest $distance
                set name $root
            }
        }
    }
    $iterm disconnect
    $iterm connect [dict get $roots $name]
    dict incr region_sinks $name
}
dict for {name count} $region_sinks {
    puts "clock region $name: $count sinks"
}

# LEAF TREES
# The tree builder builds each region's tree from its root, the trees of pclk
# and tck in the north strip from their ports, and the tree behind each clock
# gate from its output.
set leaf_nets [lmap net [dict values $roots] { $net getName }]
foreach clock {pclk tck} {
    lappend leaf_nets [[[$block findBTerm $clock] getNet] getName]
}
# The trees behind the clock gates are built from each gate's output. The
# tree builder finds no net whose name holds escaped brackets, so each gated
# net takes a plain name first.
set gated_count 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            $gated rename clock_gated_[incr gated_count]
            lappend leaf_nets [$gated getName]
        }
    }
}
clock_tree_synthesis -clk_nets $leaf_nets -sink_clustering_enable \
    -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

# GATED SUBTREES
# A clock gate is a sink of its region's tree, and the tree behind it adds
# its own levels, so the registers behind the gates of top 14 were clocked up
# to 260 ps after their region's other registers. Each gate moves up its
# region's tree to the net whose arrival, plus the gate and its own tree,
# comes nearest the mean of the region's ungated registers.
proc clock_pin_arrival {inst pin} {
    return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [clock_pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    error "[$net getName] has no driver"
}

set gates_moved 0
dict for {name root_net} $roots {
    set nets [tree_nets $root_net]
    set ungated {}
    set gates {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF)} $master]} {
                lappend ungated [clock_pin_arrival $inst CLK]
            } elseif {[string match ICG* $master]} {
                lappend gates $iterm
            }
        }
    }
    if {[llength $ungated] == 0 || [llength $gates] == 0} continue
    set target [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]

    foreach gate_pin $gates {
        set gate [$gate_pin getInst]
        set behind {}
        foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                    lappend behind [clock_pin_arrival $inst CLK]
                }
            }
        }
        if {[llength $behind] == 0} continue
        set gate_delay [expr {[tcl::mathop::+ {*}$behind] / [llength $behind] - [clock_pin_arrival $gate CLK]}]
        set wanted [expr {$target - $gate_delay}]

        # The nets from the gate's own up to the root's, nearest first.
        set chain {}
        set net [$gate_pin getNet]
        while {1} {
            lappend chain $net
            if {$net eq $root_net} break
            set driver [driver_of $net]
            set net [[$driver findITerm A] getNet]
        }
        set best [lindex $chain 0]
        set best_error [expr {abs([net_arrival $best] - $wanted)}]
        foreach net [lrange $chain 1 end] {
            set error [expr {abs([net_arrival $net] - $wanted)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best ne [lindex $chain 0]} {
            $gate_pin disconnect
            $gate_pin connect $best
            incr gates_moved
        }
    }
}
puts "clock gates moved up their region's tree: $gates_moved"
estimate_parasitics -placement

# SLICE FEEDS
# Each slice's clock pin stands at the middle of its north edge, in the channel
# above it, and is fed from the west tap of that channel by a buffer beside it.
proc block_clock_insertion {file} {
    set text [read [set channel [open $file]]]
    close $channel
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
        error "$file states no max_clock_tree_path"
    }
    return $insertion
}

set feeds [dict create]
foreach entry $block_clock_pins {
    lassign $entry iterm net_name
    set inst [$iterm getInst]
    set slice [lsearch -exact -real $slice_bottom [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
    set net [clock_buffer $name $clock_root_buffer [lindex [dict get $taps west] $slice] $pin_x [expr {$pin_y + 2}]]
    $iterm connect $net
    set master_name [[$inst getMaster] getName]
    dict set feeds $name [list $iterm [block_clock_insertion build/$master_name/views/${master_name}_SS.lib]]
}
global_connect
estimate_parasitics -placement

# BALANCE
# Each region's registers and each slice's registers (its pin's arrival plus
# its insertion delay) must meet the latest of them. The earlier ones take
# delay buffers in front of their root or feed, as many as their lead needs
# and no more.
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

proc slice_arrivals {} {
    set arrivals [dict create]
    dict for {name feed} $::feeds {
        lassign $feed iterm insertion
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        dict set arrivals $name [expr {[get_property $pin arrival_max_rise] + $insertion}]
    }
    return $arrivals
}

# A delay buffer between a buffer's input and the net that drove it, placed
# at x y (um).
proc delay_in_front {buffer name x y {master ""}} {
    global block db clock_delay_buffer
    if {$master eq ""} {
        set master $clock_delay_buffer
    }
    set input [$buffer findITerm A]
    set driver_net [$input getNet]
    set delay [odb::dbInst_create $block [$db findMaster $master] clock_delay_$name]
    set net [odb::dbNet_create $block clock_net_delay_$name]
    $net setSigType CLOCK
    [$delay findITerm A] connect $driver_net
    [$delay findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $delay setLocation [um_to_dbu $x] [um_to_dbu $y]
    $delay setPlacementStatus PLACED
    return $delay
}

# Where a region's or feed's delay buffers stand. A port's root stands level
# with its slice's middle, where the port's cells fill the strip; its delay
# buffers were stacked there in top 15, and legalization spread them up to
# 45 um along the strip, which made the ports behind slices 1 and 2 up to
# 190 ps later than the balance had measured. They stand instead beside the
# spine in the channel row above the slice, which the regions leave free.
# Every other root and feed stands in a channel row or the north strip, so
# its delay buffers stand beside it.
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
set clock_padding [dict create]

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
    set driver_net [[$front findITerm A] getNet]
    set net [[$front findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $front} {
            $iterm disconnect
            $iterm connect $driver_net
        }
    }
    odb::dbInst_destroy $front
    odb::dbNet_destroy $net
    dict incr clock_padding $name -1
    return 1
}

# Every region and feed is brought to the latest one that has no delay
# buffer, so that no pass raises the target. The delay of one buffer on a
# chain is measured from the pass before, because a port's first buffers also
# move its feed to the channel row and back. A chain that overshoots loses
# buffers from its front. In top 29, which only added buffers, the target
# rose from 698.5 ps to 938.1 ps.
proc clock_balance {} {
    global roots feeds block clock_padding balance_tolerance delay_step legalizer_displacement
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
        set report [format "balance pass %d: target %.1f ps;" $pass $target]
        set changed 0
        dict for {name mean} $means {
            set count [expr {[dict exists $clock_padding $name] ? [dict get $clock_padding $name] : 0}]
            append report [format " %s %.1f/%d" $name $mean $count]
            set per [expr {[dict exists $step $name] ? [dict get $step $name] : $delay_step}]
            set lead [expr {$target - $mean}]
            if {$lead < -$balance_tolerance && $count > 0} {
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
            # of it. A delay buffer drove that wire in top 26, which gave the
            # root 220 ps of slew after global route.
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
                set serial [incr ::clock_delay_serial]
                set front [delay_in_front $front ${name}_$serial $x $y $master]
                set master ""
                incr changed
            }
        }
        puts $report
        if {$changed == 0} break
        # Each pass measures the buffers where legalization puts them, since the
        # stage's later legalization would move them from where they were made.
        detailed_placement -max_displacement $legalizer_displacement
        global_connect
        estimate_parasitics -placement
    }
}
set clock_delay_serial 0
clock_balance
dict for {name count} $clock_padding {
    puts "clock balance: $name takes $count delay buffers"
}
