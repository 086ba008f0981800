# TRUNK, SPINES AND TAPS
# clk enters on the west edge in the channel between slices 1 and 2. The trunk
# runs along that channel to the middle of the die and back out to both side
# strips. A spine in each strip climbs north and south, with a tap in every
# channel row and a repeater level with each slice's middle, so that no spine
# wire is longer than about 90 um. Each region's own tree hangs from a root
# beside the spine repeater at its height.
source flow/clock_balance_qm_top.tcl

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
# net takes a plain name first. A gate with no more than
# clock_gate_direct_sinks registers drives them itself, with no tree, because
# the tree builder puts a root and a leaf level behind even the smallest gates.
set gated_count 0
set direct_gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            $gated rename clock_gated_[incr gated_count]
            if {[info exists clock_gate_direct_sinks] && [llength [$gated getITerms]] - 1 <= $clock_gate_direct_sinks} {
                incr direct_gates
            } else {
                lappend leaf_nets [$gated getName]
            }
        }
    }
}
puts "clock gates: $gated_count, $direct_gates of them drive their registers without a tree"
clock_tree_synthesis -clk_nets $leaf_nets -sink_clustering_enable \
    -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED SUBTREES
# A clock gate is a sink of its region's tree, and the tree behind it adds
# its own levels, which would clock its registers well after the region's
# other registers. Each gate moves up its region's tree to the net whose
# arrival, plus the gate and its own tree, comes nearest the mean of the
# region's ungated registers.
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
    dict set feeds $name [list $iterm [block_clock_arrival $master_name]]
}
global_connect
estimate_parasitics -placement

# BALANCE
# Each region's registers and each slice's registers (its pin's arrival plus
# its insertion delay) must meet the latest of them. The earlier ones take
# delay buffers in front of their root or feed, as many as their lead needs
# and no more.
clock_balance
dict for {name count} $clock_padding {
    puts "clock balance: $name takes $count delay buffers"
}
