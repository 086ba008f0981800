set previous_stage 7_detail_place
source flow/load.tcl
set reports $out/reports
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform estimates every wire at M2/M3 resistance. The tree is routed
# on the upper clock layers, whose resistance is less than half of that.
set_wire_rc -clock -layer [lindex [split $clock_layers -] end]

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
# states. The tree builder, given those pins, clocked the top's registers
# more than 5 ns late to balance them. The pins are taken off the net here
# and fed later from the point of the top's tree whose arrival, plus the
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

# TREE
set_dont_use $dont_use
set ndr_option {}
if {[info exists clock_ndr]} {
    set ndr_option [list -apply_ndr $clock_ndr]
}
clock_tree_synthesis -sink_clustering_enable -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$ndr_option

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

# SRAMS ONTO THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own beside its clock pins, driven from
# the net above the nearest register leaf, so that it sits at the registers'
# depth of the tree. Hung on a register leaf directly, the SRAM's pin load
# (that of about fifty flops) delayed the leaf's registers too.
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
# detailed placer crashes on padding where the block has a placement region
# (the top), so a level with regions goes without.
set padding [expr {[llength [$block getGroups]] == 0}]
if {$padding} {
    set_placement_padding -global -left 1 -right 1
}
detailed_placement
set_placement_padding -global -left 0 -right 0

# TIMING AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again now that the tree gives each register its own.
set clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BLOCKS ONTO THE TREE
# The insertion delay is the slow corner's max_clock_tree_path of the block's
# view. A block pin is fed by a buffer of its own beside it, from the tree net
# within reach whose arrival is nearest the registers' mean less that delay.
proc block_clock_insertion {file} {
    set text [read [set channel [open $file]]]
    close $channel
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
        error "$file states no max_clock_tree_path"
    }
    return $insertion
}

set block_buffer_delay 30.0
set block_reach 150.0
set block_tolerance 20.0

# A buffer of the root's size beside the block pin, driven from a net.
proc feed_block_pin {iterm driver_net name x y} {
    global block db clock_root_buffer
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_buffer_$name]
    set net [odb::dbNet_create $block clock_net_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list $buffer $net]
}

proc pin_arrival {iterm} {
    estimate_parasitics -placement
    return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc remove_feed {parts} {
    foreach {buffer net} $parts {
        foreach pin [$net getITerms] { $pin disconnect }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# A chain of root-size buffers from the clock port, in the west strip and
# then along the channel above the block, one every block_chain_step um.
proc feed_block_chain {iterm name pin_x pin_y} {
    global block dbu block_chain_step clock_spine_x
    set port [$block findBTerm clk]
    set port_box [$port getBBox]
    set x0 [$port_box xMax]
    set y0 [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set spine_x [expr {round($clock_spine_x * $dbu)}]
    set target_y [expr {$pin_y + 2 * $dbu}]
    set corners [list $x0 $y0 $spine_x $y0 $spine_x $target_y $pin_x $target_y]
    set step [expr {$block_chain_step * $dbu}]
    set points [list $x0 $y0]
    set travelled 0.0
    set next $step
    foreach {xa ya xb yb} [list {*}[lrange $corners 0 3] {*}[lrange $corners 2 5] {*}[lrange $corners 4 7]] {
        set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
        while {$next < $travelled + $length} {
            set f [expr {($next - $travelled) / $length}]
            lappend points [expr {round($xa + $f * ($xb - $xa))}] [expr {round($ya + $f * ($yb - $ya))}]
            set next [expr {$next + $step}]
        }
        set travelled [expr {$travelled + $length}]
    }
    lappend points $pin_x $target_y
    set parts {}
    set net [$port getNet]
    set count [expr {[llength $points] / 2}]
    set index 0
    foreach {x y} $points {
        incr index
        if {$index == $count} {
            lappend parts {*}[feed_block_pin $iterm $net $name $x $y]
        } else {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] clock_buffer_${name}_chain$index]
            set chain_net [odb::dbNet_create $block clock_net_${name}_chain$index]
            $chain_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $chain_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend parts $buffer $chain_net
            set net $chain_net
        }
    }
    return $parts
}

# A root-size buffer at the clock port, between a net and some of its loads.
proc delay_buffer {loads driver_net name} {
    global block db dbu clock_root_buffer
    set port_box [[$block findBTerm clk] getBBox]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_buffer_$name]
    set net [odb::dbNet_create $block clock_net_$name]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {[$port_box xMax] + 2 * $dbu}] [$port_box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# ROOT DELAY
# A chain from the port reaches the far end of the die later than the
# registers' mean less a block's insertion. The top's own tree then starts
# behind a few buffers at the port, which the chains bypass.
if {[llength $block_clock_pins] && [info exists clock_root_delay]} {
    set port [$block findBTerm clk]
    set start_mean [mean_clock_arrival clk SS]
    set count 0
    while {[mean_clock_arrival clk SS] - $start_mean < $clock_root_delay && $count < 12} {
        incr count
        set port_net [$port getNet]
        delay_buffer [$port_net getITerms] $port_net root_delay$count
        estimate_parasitics -placement
    }
    puts [format "root delay: %d buffers, register mean %.1f ps to %.1f ps" $count $start_mean [mean_clock_arrival clk SS]]
}

# A block pin counts among the port registers once it is fed, so the mean is
# taken before any is.
set register_mean [mean_clock_arrival clk SS]
foreach entry $block_clock_pins {
    lassign $entry iterm net_name
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set insertion [block_clock_insertion build/$master_name/views/${master_name}_SS.lib]
    set pin_target [expr {$register_mean - $insertion}]
    set target [expr {$pin_target - $block_buffer_delay}]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    set best_error 1e12
    foreach net [tree_nets [$block findNet $net_name]] {
        set driver ""
        set distance 1e12
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
            lassign [[$pin getInst] getLocation] x y
            set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
        if {$driver eq "" || $distance > $block_reach * $dbu} continue
        set arrival [get_property [sta::find_pin "[[$driver getInst] getName]/Y"] arrival_max_rise]
        if {abs($arrival - $target) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $target)}]
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        error "no tree net within $block_reach um of [$inst getName]/clk"
    }

    set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
    set parts [feed_block_pin $iterm $best $name $pin_x [expr {$pin_y + 2 * $dbu}]]
    set arrival [pin_arrival $iterm]
    puts [format "%s/clk: insertion %.1f ps, pin target %.1f ps, fed from %s at %.1f ps, pin at %.1f ps" \
              [$inst getName] $insertion $pin_target [$best getName] $best_arrival $arrival]

    # A pin that no net within reach feeds early enough takes a chain of its
    # own from the clock port, if that comes nearer the target.
    if {[info exists block_chain_step] && $arrival - $pin_target > $block_tolerance} {
        remove_feed $parts
        set chain [feed_block_chain $iterm $name $pin_x $pin_y]
        set chain_arrival [pin_arrival $iterm]

        # A chain that comes early starts behind buffers of its own at the port.
        set first [[lindex $chain 0] findITerm A]
        set count 0
        while {$pin_target - $chain_arrival > $block_tolerance / 2 && $count < 16} {
            incr count
            set buffer [delay_buffer [list $first] [$first getNet] ${name}_delay$count]
            lappend chain $buffer [[$buffer findITerm Y] getNet]
            set first [$buffer findITerm A]
            set chain_arrival [pin_arrival $iterm]
        }
        if {abs($chain_arrival - $pin_target) < abs($arrival - $pin_target)} {
            puts [format "%s/clk: chain of %d buffers from the port (%d of them delay), pin at %.1f ps" [$inst getName] [expr {[llength $chain] / 2}] $count $chain_arrival]
        } else {
            remove_feed $chain
            feed_block_pin $iterm $best $name $pin_x [expr {$pin_y + 2 * $dbu}]
            puts [format "%s/clk: a chain from the port reached the pin at %.1f ps; the tree feed stays" [$inst getName] $chain_arrival]
        }
    }
}
if {[llength $block_clock_pins]} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

tee -quiet -file $reports/8_clock_tree.txt {report_clock_skew}
report_cts -out_file $reports/8_cts.txt

# SCAN ORDER BY CLOCK ARRIVAL
# Stitched by location alone, two of every three scan links ran from a
# register to one clocked later, and each needed a hold buffer. Each chain
# keeps its registers but now visits them from the latest clock arrival to the
# earliest.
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

proc scan_successor {net} {
    foreach iterm [buffer_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc output_port_load {net} {
    if {[llength [$net getBTerms]]} {
        return [lindex [$net getBTerms] 0]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set port [output_port_load [[$inst findITerm Y] getNet]]
            if {$port ne ""} {
                return $iterm
            }
        }
    }
    return ""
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
    set end [output_port_load $net]
    if {$end eq ""} {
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

# SETUP AND HOLD REPAIR
# The hold margin covers the few picoseconds that the flat timing of the
# hierarchy reads worse than the block alone.
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
# Hold repair may use the two smaller delay cells of the kit, which the rest
# of the flow bars with the other weak cells. The larger ones took 130 ps at
# SS for a hold fix of 20 ps at FF and broke setup on the input ports.
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
if {$padding} {
    set_placement_padding -global -left 1 -right 1
}
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
estimate_parasitics -placement
global_connect

# REPORTS
source flow/reports.tcl
write_stage_reports 8

write_db $out/8_cts.odb
