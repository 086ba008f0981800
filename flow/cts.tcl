set previous_stage 7_detail_place
source flow/load.tcl
set reports $out/reports
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]


# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers they exchange data with. Their clock pins are taken
# off the net here and hung on the nearest leaf of the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# BLOCK CLOCK PINS
# A hardened block brings its own tree, whose insertion delay its timing view
# states. Given those pins, the tree builder would clock the top's registers
# several nanoseconds late to balance them, so the pins are taken off the net
# here and fed later from the point of the top's tree whose arrival, plus the
# block's insertion, meets the top's registers.
set block_clock_pins {}
if {[info exists blocks]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $blocks} continue
        set iterm [$inst findITerm clk]
        lappend block_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# Nets of the tree below a clock net, through its buffers only.
proc tree_nets {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $current
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match {BUF*} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return $found
}

# TREE
# A level with a tree of its own design builds it in a script of its own;
# the slice's tree is the tree builder's.
set_dont_use $dont_use
# Synthesis gives every clock gate the kit's weakest RVT gate. A level that
# names clock_gate_master gives them a stronger LVT one, which drives its own
# subtree faster and needs less enable setup (44 against 57 ps at SS, run
# record 36).
if {[info exists clock_gate_master]} {
    set swapped 0
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            $inst swapMaster [$db findMaster $clock_gate_master]
            incr swapped
        }
    }
    puts "clock gates as $clock_gate_master: $swapped"
}
if {[file exists flow/clock_tree_$design.tcl]} {
    source flow/clock_tree_$design.tcl
} else {
    clock_tree_synthesis -sink_clustering_enable \
        -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_diameter \
        -macro_clustering_size $clock_gate_group -macro_clustering_max_diameter $clock_gate_group_diameter \
        -root_buf $clock_root_buffer -buf_list $clock_buffers
}

# SRAMS ONTO THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own beside its clock pins, driven from
# the net above the nearest register leaf, so that it sits at the registers'
# depth of the tree. Hung on a register leaf directly, the SRAM's pin load
# (that of about fifty flops) would delay the leaf's registers too.
proc register_leaf_buffers {net} {
    set buffers {}
    foreach current [tree_nets $net] {
        set driver ""
        set drives_registers 0
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                set drives_registers 1
            }
        }
        if {$drives_registers && $driver ne "" && [string match {BUF*} [[$driver getMaster] getName]]} {
            lappend buffers $driver
        }
    }
    return $buffers
}

set sram_clock_insts [lsort -unique [lmap entry $sram_clock_pins { [lindex $entry 0] getInst }]]
foreach sram $sram_clock_insts {
    set pins {}
    foreach entry $sram_clock_pins {
        if {[[lindex $entry 0] getInst] eq $sram} {
            lappend pins [lindex $entry 0]
            set net_name [lindex $entry 1]
        }
    }
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    set nearest_distance 1e12
    foreach leaf [register_leaf_buffers [$block findNet $net_name]] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "no register leaf below $net_name for [$sram getName]"
    }

    set name [string map {\\ {} . _ [ _ ] _} [$sram getName]]
    set buffer [odb::dbInst_create $block [$nearest getMaster] clock_buffer_$name]
    set leaf_net [odb::dbNet_create $block clock_net_$name]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf_net
    foreach pin $pins {
        $pin connect $leaf_net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts "[$sram getName]: leaf buffer beside [$nearest getName], which is [format %.1f [expr {$nearest_distance / 1000.0}]] um away"
}
global_connect

# A site of padding each side leaves room for the repair that follows. The
# top's strips, full of ports, repeaters and the tree's delay buffers, cannot
# take it, so a level with hardened blocks goes without.
set padding [expr {![info exists blocks]}]
if {$padding} {
    set_placement_padding -global -left 1 -right 1
}
detailed_placement -max_displacement $legalizer_displacement
set_placement_padding -global -left 0 -right 0

# TIMING AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again now that the tree gives each register its own,
# on the tree's estimated wires (see the loading script).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK SLEW
# Every pin of the tree is held to clock_slew_target at SS, which leaves room
# for the routed wires under the sign-off bar of clock_slew_limit at
# clock_slew_corner. The tree builder can leave an upper net spanning well
# over 100 um from one buffer, whatever slew limit it is given, so the slew
# is repaired here. A driver that misses the target takes the next larger
# buffer. A net whose driver is already the largest, or that misses by half
# as much again, is cut in two halves along its longer side, each driven by a
# buffer of its own at its middle, with the old driver midway between them,
# so that every sink of the net gains the same level.
source flow/clock_slew.tcl

proc clock_slew_misses {} {
    sta::worst_slack_cmd max
    set misses {}
    foreach net [$::block getNets] {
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
        if {$driver ne "" && $worst > $::clock_slew_target} {
            lappend misses $driver $worst
        }
    }
    return $misses
}

set clock_splits 0
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for {set round 1} {$round <= 12} {incr round} {
    set grown 0
    set split 0
    set misses [clock_slew_misses]
    dict for {driver worst} $misses {
        set inst [$driver getInst]
        set size [lsearch $clock_sizes [[$inst getMaster] getName]]
        if {$size < 0} continue
        if {$worst > 1.5 * $clock_slew_target || $size == [llength $clock_sizes] - 1} {
            set cut [split_clock_net $driver]
            incr split $cut
            if {$cut} continue
        }
        if {$size < [llength $clock_sizes] - 1} {
            $inst swapMaster [$db findMaster [lindex $clock_sizes [expr {$size + 1}]]]
            incr grown
        }
    }
    puts [format "clock slew round %d: %d nets above %.0f ps at SS, %d drivers grown, %d nets cut" $round [dict size $misses] $clock_slew_target $grown $split]
    if {$grown + $split == 0} break
    global_connect
    estimate_parasitics -placement
}
detailed_placement -max_displacement $legalizer_displacement
estimate_parasitics -placement

# A tree of the level's own design is balanced again, since the slew repair
# adds a level under the nets it cuts and grows their drivers, which spreads
# the means of the top's port regions by tens of picoseconds.
if {[llength [info procs clock_balance]]} {
    clock_balance
    dict for {name count} $clock_padding {
        puts "clock balance after the slew repair: $name has $count delay buffers"
    }
}

# FREE REGISTERS TO THE GATED MEAN
# The tree builder delays the registers that no clock gate drives until they
# meet the latest gated register, well after the gated mean, which makes the
# whole tree later. A level that sets clock_balance_to_mean
# takes out the delay buffers that feed free registers alone, one at a time,
# until the free mean is no later than the gated mean.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc delay_buffers_above {net} {
    set buffers {}
    while {[set driver [clock_driver $net]] ne ""} {
        if {[string match delaybuf_* [$driver getName]]} {
            lappend buffers [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $buffers
}

proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [clock_driver $net]] ne ""} {
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return 0
}

proc register_means {} {
    sta::worst_slack_cmd max
    set sums {free 0.0 gated 0.0}
    set counts {free 0 gated 0}
    foreach inst [$::block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set kind [expr {[behind_gate $inst] ? "gated" : "free"}]
        dict set sums $kind [expr {[dict get $sums $kind] + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]}]
        dict incr counts $kind
    }
    return [list [expr {[dict get $sums free] / [dict get $counts free]}] [expr {[dict get $sums gated] / [dict get $counts gated]}]]
}

if {[info exists clock_balance_to_mean]} {
    set free_only {}
    set shared {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master] && ![behind_gate $inst]} {
            foreach name [delay_buffers_above [[$inst findITerm CLK] getNet]] {
                dict set free_only $name 1
            }
        } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
            foreach name [delay_buffers_above [[$inst findITerm CLK] getNet]] {
                dict set shared $name 1
            }
        }
    }
    lassign [register_means] free_mean gated_mean
    puts [format "clock means: free registers %.1f ps, gated %.1f ps at SS" $free_mean $gated_mean]
    foreach name [lsort -dictionary [dict keys $free_only]] {
        if {$free_mean <= $gated_mean} break
        if {[dict exists $shared $name]} continue
        set inst [$block findInst $name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        lassign [register_means] free_mean gated_mean
        puts [format "clock means without %s: free registers %.1f ps, gated %.1f ps" $name $free_mean $gated_mean]
    }
}

tee -quiet -file $reports/8_clock_tree.txt {report_clock_skew}
report_cts -out_file $reports/8_cts.txt

# SCAN ORDER BY CLOCK ARRIVAL
# Each chain keeps its registers but visits them from the latest clock
# arrival to the earliest. Stitched by location alone, most scan links would
# run from a register to one clocked later, and each would need a hold buffer.
proc buffer_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[buffer_loads $output]
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc buffer_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output {*}[buffer_nets $output]
            }
        }
    }
    return $nets
}

proc scan_successor {net} {
    foreach iterm [buffer_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The chain's end is the pin, nearest its register, from which only buffers
# lead to the scan output. A buffer that repair shares between the scan output
# and the logic stays with the last register, because moved with the
# chain's end it would cut the logic off from that register.
proc scan_end {chain} {
    set end [$::block findBTerm "scan_out\[$chain\]"]
    set net [$end getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads != 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            break
        }
        set end [$inst findITerm A]
        set net [$end getNet]
    }
    return [list $end $net]
}

proc clock_arrival {inst} {
    return [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
}

# Registers whose arrivals differ by less than a step keep their order, which
# keeps their links short.
set arrival_step 1.0
set reordered 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set start_net $input_net
    foreach iterm [$input_net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set start_net [[$inst findITerm Y] getNet]
        }
    }
    set flops {}
    set net $start_net
    while {[set flop [scan_successor $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    lassign [scan_end $chain] end end_net
    if {$end_net ne $net && [lsearch -exact [buffer_nets $net] $end_net] < 0} {
        error "scan chain $chain does not reach scan_out\[$chain\]"
    }

    set ranked {}
    set position 0
    foreach flop $flops {
        lappend ranked [list [expr {int([clock_arrival $flop] / $arrival_step)}] $position $flop]
        incr position
    }
    set order [lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }]
    if {$scan_order_window > 0} {
        set windowed {}
        foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $ranked]] {
            lappend windowed [list [expr {[lindex $entry 1] / $scan_order_window}] {*}$entry]
        }
        set order [lmap entry [lsort -integer -index 0 $windowed] { lindex $entry 3 }]
    }
    if {[string match *.stage1* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    set source $start_net
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set source [[$flop findITerm QN] getNet]
    }
    $end disconnect
    $end connect $source
    incr reordered [llength $order]
}

# Buffers that fed the old links are left without loads.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            set removed 1
        }
    }
}
puts "scan order by clock arrival: $reordered registers in $scan_chains chains"
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The new scan links and the cells that the tree moved are repaired before
# timing, because setup repair does not mend a slew violation and the route's
# electrical repair would be left with too many. Flight nets keep the
# placement stage's repair on their own layers, so they are held.
set held_flights {}
foreach net [flight_nets] {
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_flights $net
    }
}
repair_design_free
foreach net $held_flights {
    $net setDoNotTouch 0
}
detailed_placement -max_displacement $legalizer_displacement
estimate_parasitics -placement
read_constraints_again

# SETUP AND HOLD REPAIR
# The hold margin covers the few picoseconds that the flat timing of the
# hierarchy reads worse than the block alone.
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer,vt_swap"
# Hold repair may use the two smaller delay cells of the kit, which the rest
# of the flow bars with the other weak cells. The larger ones cost about
# 130 ps at SS for a hold fix of 20 ps at FF and break setup on the input
# ports (run record 9).
# A level may keep some setup slack clear of hold buffers (tree_hold_setup_margin)
# for the wires that the route will add.
if {![info exists tree_hold_setup_margin]} {
    set tree_hold_setup_margin 0
}
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $tree_hold_setup_margin
set_dont_use $dont_use
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer,vt_swap"
if {$padding} {
    set_placement_padding -global -left 1 -right 1
}
detailed_placement -max_displacement $legalizer_displacement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
estimate_parasitics -placement
global_connect

# REPORTS
source flow/reports.tcl
write_stage_reports 8

write_db $out/8_cts.odb
