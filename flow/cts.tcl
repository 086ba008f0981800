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
clock_tree_synthesis -sink_clustering_enable -root_buf $clock_root_buffer -buf_list $clock_buffers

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
foreach entry $block_clock_pins {
    lassign $entry iterm net_name
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set insertion [block_clock_insertion build/$master_name/views/${master_name}_SS.lib]
    set target [expr {[mean_clock_arrival clk SS] - $insertion - $block_buffer_delay}]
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
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_buffer_$name]
    set block_net [odb::dbNet_create $block clock_net_$name]
    $block_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $block_net
    $iterm connect $block_net
    $buffer setLocation $pin_x [expr {$pin_y + 2 * $dbu}]
    $buffer setPlacementStatus PLACED
    puts [format "%s/clk: insertion %.1f ps, target %.1f ps, fed from %s at %.1f ps" [$inst getName] $insertion $target [$best getName] $best_arrival]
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
