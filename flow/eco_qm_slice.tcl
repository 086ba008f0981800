set clock_tree_built 1
# The repair session starts a session of its own (ECO_ROUTE_ATTEMPT) for each
# routing attempt, because the router run again in one session after an error
# routes as if the database held no wires.
set route_attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 0}]
# Round N (ECO_ROUND, from 1) repairs the database of round N - 1, the first
# round that of the detailed route, with its parasitics and its router markers.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_stage 10_${eco_round}_eco
set eco_input [expr {$eco_round == 1 ? "10_detail_route" : "10_[expr {$eco_round - 1}]_eco"}]
set eco_markers [expr {$eco_round == 1 ? "10_route_drc.rpt" : "${eco_input}_route_drc.rpt"}]
set previous_stage [expr {$route_attempt ? "${eco_stage}_repair" : $eco_input}]
# The extracted parasitics come from the routing stage's own extraction,
# since extracting here would drop the router's patches from the database.
set load_spef build/$::env(DESIGN)/$eco_input.spef
source flow/load.tcl
source flow/reports.tcl
source flow/clock_slew.tcl
set reports $out/reports
set block [ord::get_db_block]

# The router's result depends on its thread count, so the stage pins it and
# a rebuild gives the same database.
set_thread_count $eco_threads

proc eco_summary {label} {
    set clock_worst 0.0
    set clock_misses 0
    dict for {driver slew} [clock_net_slews] {
        set clock_worst [expr {max($clock_worst, $slew)}]
        if {$slew > $::eco_clock_slew_target} {
            incr clock_misses
            puts [format "eco %s: clock net %s at %.1f ps, driven by %s" $label [[$driver getNet] getName] $slew \
                [[[$driver getInst] getMaster] getName]]
        }
    }
    puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew violations, clock slew %.1f ps at SS (%d nets above %.0f ps)" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::max_slew_violation_count] $clock_worst $clock_misses $::eco_clock_slew_target]
}

# ROUTING MARKERS
# The routing stage can leave markers where its guides run through the gcells
# that a state SRAM's edge cuts, and the router keeps them on the same guides.
# The signal and clock nets named in them lose their wires and get new guides
# of their own. A clock net's marker is as real as a signal net's (a leaf net
# can short to an SRAM's supply pin), and the clock edits below strip clock
# nets in the same way.
proc marker_nets {} {
    set nets {}
    set stream [open $::reports/$::eco_markers]
    foreach line [split [read $stream] \n] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$::block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
            dict set nets $name $net
        }
    }
    close $stream
    return $nets
}

# ROUTING SESSION
# The marker nets get their guides here, with each SRAM widened by a gcell.
# A later global route in one session routes again every net that an earlier
# one was given, so they cannot share the repair session's route, which
# widens nothing and must not, since a widened route of every changed net
# runs slew buffers' nets into the state SRAMs' pin edges.
if {$route_attempt} {
    dict for {name net} [marker_nets] {
        grt::add_net_to_route $net
    }
    set_macro_extension $eco_macro_extension
    set congestion_report $reports/${eco_stage}_marker_congestion.rpt
    global_route -allow_congestion -congestion_report_file $congestion_report

    tee -file $reports/${eco_stage}_route_$route_attempt.log [list detailed_route \
        -output_drc $reports/${eco_stage}_route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1]
    check_antennas -report_file $reports/${eco_stage}_antennas.txt
    write_db $out/$eco_stage.odb

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$eco_stage.spef
    foreach corner $timing_corners {
        read_spef -corner $corner $out/$eco_stage.spef
    }
    eco_summary repaired
    write_stage_reports $eco_stage
    exit
}

eco_summary routed

# FOOTPRINTS
# A cell's footprint is its size and metal. The threshold flavours of a cell
# differ only in their implant layers, so a threshold swap neither moves the
# cell nor takes its nets' wires off.
proc footprint {master} {
    set name [$master getName]
    if {![dict exists $::master_footprints $name]} {
        set shapes [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [$mterm getName] {*}[box_shape $box]]
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box isVia] || [[$box getTechLayer] getType] in {ROUTING CUT}} {
                lappend shapes [list OBS {*}[box_shape $box]]
            }
        }
        if {![dict exists $::footprint_ids $shapes]} {
            dict set ::footprint_ids $shapes [dict size $::footprint_ids]
        }
        dict set ::master_footprints $name [dict get $::footprint_ids $shapes]
    }
    return [dict get $::master_footprints $name]
}
proc box_shape {box} {
    set layer [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
    return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set master_footprints {}
set footprint_ids {}

proc cell_place {inst} {
    return [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
}
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [cell_place $inst]
    }
    return $places
}

# NET SIGNATURES
# A net whose pins change, or whose cells move or change footprint, loses its
# wires, so that the router draws it afresh.
proc net_signatures {} {
    set signatures {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [cell_place $inst]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set cells_before [cell_places]
set before [net_signatures]

# REPAIR
# The timing repair leaves the clock tree as routed, since a clock net that
# loses its wires comes back longer and moves the hold of its whole branch.
# Only the clock edits below change clock nets, and each is held to the clock
# slew target.
set_dont_use $dont_use

# Pins within the margin of the slew limit, with their net and driver. The
# limit is lowered by the margin while they are collected.
proc slew_violations {} {
    set_max_transition [expr {$::slew_limit * (1 - $::eco_slew_margin / 100.0)}] [current_design]
    tee -quiet -variable report {report_check_types -max_slew -violators}
    set_max_transition $::slew_limit [current_design]
    set violations {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line match name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [sta::is_clock $pin]} continue
        set net [get_nets -of_objects $pin]
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} continue
        lappend violations [list $pin $net $driver]
    }
    return $violations
}

# THRESHOLD SWAPS
# A weak driver near the slew limit gets its SLVT flavour, which keeps its
# footprint and so its nets' wires. A buffer there would take a new route that
# the ECO's global route plans without the nets that keep their wires, which
# leaves markers along the state SRAMs' edges. Registers keep their flavour.
set swapped {}
foreach violation [slew_violations] {
    set inst [[lindex $violation 2] instance]
    set name [get_full_name $inst]
    if {[dict exists $swapped $name] || [[[sta::sta_to_db_inst $inst] getMaster] isSequential]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [get_property $inst ref_name] match base]} continue
    set faster [lindex [get_lib_cells -quiet */${base}SL] 0]
    if {$faster eq ""} continue
    replace_cell $inst $faster
    dict set swapped $name 1
}
puts "eco threshold swaps: [dict size $swapped] drivers near the slew limit"

# ELECTRICAL REPAIR
# The repair aims below the slew limit by a margin, because the new routes
# move the slew at far pins by a few picoseconds.
repair_design_free -slew_margin $eco_slew_margin

# SLEW BUFFERS
# repair_design judges a net by its driver, so a load at the far end of a
# long wire can stay over the limit. Such loads, and those within the margin
# of the limit, get a buffer beside their driver, one for each net. Only
# input pins move, because a driver's output pin given to insert_buffer as a
# load puts the driver behind the buffer and shorts it to its output.
set slew_loads {}
set slew_nets {}
foreach violation [slew_violations] {
    lassign $violation pin net driver
    if {[get_property $pin direction] ne "input"} continue
    dict set slew_nets [get_full_name $net] [list $net $driver]
    dict lappend slew_loads [get_full_name $net] $pin
}
set index 0
dict for {net_name pins} $slew_loads {
    lassign [dict get $slew_nets $net_name] net driver
    lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] driver_x driver_y
    set microns [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $eco_slew_buffer -net $net -load_pins $pins \
        -location [list [expr {double($driver_x) / $microns}] [expr {double($driver_y) / $microns}]] \
        -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    incr index
}
# Every slew buffer has one driver at its input, or the stage stops here.
foreach inst [$block getInsts] {
    if {![string match eco_slew_* [$inst getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    set drivers [llength [$input_net getBTerms]]
    foreach iterm [$input_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "eco slew: [$inst getName] has $drivers drivers at its input"
    }
}
puts "eco slew: [tcl::mathop::+ 0 {*}[lmap {net pins} $slew_loads { llength $pins }]] loads within $eco_slew_margin% of the limit get a buffer on $index nets"

# CLOCK SLEW OF THE CLOCK EDITS
# Every clock edit below that puts register clock pins on a net is checked
# against the ECO's clock slew target at SS. A net that has wires is timed on
# placement estimates before and after the edit, and its slew is taken as the
# extracted slew plus the change in the estimate, because the estimate alone
# reads a routed clock net low. A net over the target gets the next larger
# clock buffer as driver while the driver's own input net stays under the
# target, and an edit that still leaves the net over is undone.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_slew_base [dict create]
set clock_slew_undone 0
set clock_drivers_grown 0

proc net_clock_slew {net} {
    sta::worst_slack_cmd max
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL"} continue
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew $edge max]])}]
            }
        }
    }
    return $worst
}

proc estimate_clock_net {net} {
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL"} {
            est::estimate_parasitic_net [get_nets -of_objects $pin]
            sta::delays_invalid
            return
        }
    }
}

proc clock_slew_before {net} {
    if {[dict exists $::clock_slew_base [$net getName]]} return
    set extracted [net_clock_slew $net]
    estimate_clock_net $net
    dict set ::clock_slew_base [$net getName] [list $extracted [net_clock_slew $net]]
}

proc clock_slew_after {net} {
    estimate_clock_net $net
    set slew [net_clock_slew $net]
    if {![dict exists $::clock_slew_base [$net getName]]} {
        return $slew
    }
    lassign [dict get $::clock_slew_base [$net getName]] extracted estimated
    return [expr {$extracted + $slew - $estimated}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Returns 1 when the net fits, with its driver grown as far as needed, and 0
# with the driver as it was.
# The guard holds only where the prediction adds an estimated change to an
# extracted slew. A net that the edit makes new is judged on its placement
# estimate, which reads a short new net high.
proc clock_slew_limit {net} {
    if {[dict exists $::clock_slew_base [$net getName]]} {
        return [expr {$::eco_clock_slew_target - $::eco_clock_slew_guard}]
    }
    return $::eco_clock_slew_target
}

proc fit_clock_slew {net label} {
    set limit [clock_slew_limit $net]
    set slew [clock_slew_after $net]
    set driver [net_driver $net]
    set original [expr {$driver eq "" ? "" : [$driver getMaster]}]
    while {$slew > $limit} {
        set size [expr {$driver eq "" ? -1 : [lsearch $::clock_sizes [[$driver getMaster] getName]]}]
        set input [expr {$driver eq "" ? "NULL" : [[$driver findITerm A] getNet]}]
        if {$size < 0 || $size == [llength $::clock_sizes] - 1 || $input eq "NULL"} break
        clock_slew_before $input
        set master [$driver getMaster]
        $driver swapMaster [[ord::get_db] findMaster [lindex $::clock_sizes [expr {$size + 1}]]]
        set input_slew [clock_slew_after $input]
        if {$input_slew > [clock_slew_limit $input]} {
            $driver swapMaster $master
            clock_slew_after $input
            puts [format "eco clock slew: %s not grown, its input net %s would reach %.1f ps" [$driver getName] [$input getName] $input_slew]
            break
        }
        set slew [clock_slew_after $net]
    }
    if {$slew <= $limit} {
        if {$driver ne "" && [$driver getMaster] ne $original} {
            puts [format "eco clock slew: %s grows from %s to %s for %s (%.1f ps on %s)" [$driver getName] [$original getName] \
                [[$driver getMaster] getName] $label $slew [$net getName]]
            incr ::clock_drivers_grown
        }
        return 1
    }
    if {$driver ne "" && [$driver getMaster] ne $original} {
        $driver swapMaster $original
        clock_slew_after [[$driver findITerm A] getNet]
    }
    puts [format "eco clock slew: %s undone, %.1f ps on %s against %.0f ps" $label $slew [$net getName] $limit]
    incr ::clock_slew_undone
    return 0
}

# CLOCK NETS OVER THE TARGET
# A net that feeds leaf buffers and carries register clock pins that an
# earlier round hung on it can come out over the target once routed. Its
# registers go back below the nearest leaf buffer on the net, farthest from
# the driver first, until the net fits. They may then be late again, and the
# move below takes them up only where the net keeps the guard.
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set returned 0
dict for {driver slew} [clock_net_slews] {
    if {$slew <= $eco_clock_slew_target - $eco_clock_slew_guard} continue
    set net [$driver getNet]
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend leaves $inst
        } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend registers [list [distance $inst [$driver getInst]] $iterm]
        }
    }
    if {![llength $registers] || ![llength $leaves]} continue
    clock_slew_before $net
    foreach entry [lsort -real -decreasing -index 0 $registers] {
        set iterm [lindex $entry 1]
        set inst [$iterm getInst]
        set nearest [lindex $leaves 0]
        foreach leaf $leaves {
            if {[distance $leaf $inst] < [distance $nearest $inst]} {
                set nearest $leaf
            }
        }
        set leaf_net [[$nearest findITerm Y] getNet]
        clock_slew_before $leaf_net
        $iterm disconnect
        $iterm connect $leaf_net
        incr returned
        set after [clock_slew_after $net]
        puts [format "eco clock slew: %s goes back below %s, %s then %.1f ps (%.1f ps as routed), %s %.1f ps" [$inst getName] \
            [$nearest getName] [$net getName] $after $slew [$leaf_net getName] [clock_slew_after $leaf_net]]
        if {$after <= $eco_clock_slew_target - $eco_clock_slew_guard} break
    }
}
puts "eco clock slew: $returned registers go back below a leaf buffer"

# PORT CLOCK DELAYS
# Registers on port paths whose clock comes early against the mean of all
# registers get a delay buffer ahead of their clock pins, one for each leaf
# net, so that the port skew stays within 5% of the period at SS. A register
# whose own paths have less setup slack than the buffer costs keeps its
# clock. The latencies and their mean are those of the port budgets, from the
# helper that the SDC sources. The first register of each scan chain, whose
# SI pin a scan input drives, counts as a port register too, as in sign-off.
set clock_pins {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint_clock_pin]
    if {$pin ne "" && [get_property [get_property $end endpoint] name] ne "SE"} {
        dict set clock_pins [get_full_name $pin] $pin
    }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} continue
    foreach pin [get_pins -of_objects [$start instance] -filter "is_clock==1"] {
        dict set clock_pins [get_full_name $pin] $pin
    }
}
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set mean [mean_clock_arrival clk SS]
set earliest_allowed [expr {$mean - 0.05 * $clock_period + $eco_port_skew_guard}]
set early_loads {}
set leaf_nets {}
set kept 0
set registers 0
dict for {name clock_pin} $clock_pins {
    if {![dict exists $latencies $clock_pin]} continue
    incr registers
    if {[sta::time_sta_ui [dict get $latencies $clock_pin SS]] >= $earliest_allowed} continue
    set output_slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [$clock_pin instance] -filter "direction==output"] { get_property $pin slack_max }]]
    if {$output_slack < $eco_port_delay_setup} {
        incr kept
        continue
    }
    set net [get_nets -of_objects $clock_pin]
    dict set leaf_nets [get_full_name $net] $net
    dict lappend early_loads [get_full_name $net] $clock_pin
}
puts [format "eco port registers: %d, mean clock arrival %.1f ps at SS, %d early ones get a delay buffer on %d leaf nets, %d keep their clock" \
    $registers $mean [tcl::mathop::+ 0 {*}[lmap {net pins} $early_loads { llength $pins }]] [dict size $early_loads] $kept]
set leaf_registers {}
dict for {net_name net} $leaf_nets {
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        dict set leaf_registers [get_full_name [$pin instance]] 1
    }
}
set index 0
dict for {net_name pins} $early_loads {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set microns [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $clock_delay_buffer -net [dict get $leaf_nets $net_name] -load_pins $pins \
        -location [list [expr {$x / [llength $pins] / $microns}] [expr {$y / [llength $pins] / $microns}]] \
        -buffer_name eco_port_clock_$index -net_name eco_port_clock_net_$index
    set output [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set buffer [net_driver $output]
    if {![fit_clock_slew $output "delay buffer [$buffer getName]"]} {
        set input [[$buffer findITerm A] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        estimate_clock_net $input
    }
    incr index
}

# LATE PORT REGISTERS
# A port register whose clock comes later than the mean by more than 5% of
# the period, less the guard, is brought earlier in two ways. First, a delay
# buffer of the tree builder (delaybuf_*) or a cut of the route stage's clock
# slew repair (clock_split_route*) above the register comes out, nearest
# first, while every port register below it stays within the bound on the
# early side and every register below it keeps setup slack for the buffer's
# delay and the ECO's margin at its inputs. A cut's loads go back to the net
# that it was cut from. Then a register still late, against the mean that the
# removals leave, hangs its clock pin on the net that feeds its leaf buffer,
# where its inputs have the slack for it. Registers left late are counted and
# named.
proc clock_drivers_above {iterm} {
    set drivers {}
    set net [$iterm getNet]
    for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set driver [$load getInst]
            }
        }
        if {$driver eq ""} break
        lappend drivers $driver
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $drivers
}
# An edit that is undone leaves the arrivals stale, and the path iterator
# then finds no clock at the pin, so the timing is brought up to date first.
proc arrival_ss {pin_name} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin $pin_name]
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk SS]]
}
proc input_setup_slack {clock_pin} {
    return [tcl::mathfunc::min 1e9 {*}[lmap pin [get_pins -of_objects [$clock_pin instance] -filter "direction==input"] {
        if {[sta::is_clock $pin]} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} continue
        set slack
    }]]
}
set latest_allowed [expr {$mean + 0.05 * $clock_period - $eco_port_skew_guard}]
set port_pins [dict create]
dict for {name clock_pin} $clock_pins {
    dict set port_pins [get_full_name $clock_pin] 1
}
# Registers below each delay buffer, and the delay buffers above each register.
set below_delay [dict create]
set above_register [dict create]
dict for {clock_pin corners} $latencies {
    set name [get_full_name $clock_pin]
    set buffers [lmap inst [clock_drivers_above [sta::sta_to_db_pin $clock_pin]] {
        if {![string match delaybuf_* [$inst getName]] && ![string match clock_split_route* [$inst getName]]} continue
        $inst getName
    }]
    dict set above_register $name $buffers
    foreach buffer $buffers {
        dict lappend below_delay $buffer $clock_pin
    }
}
proc earlier_by {name} {
    set total 0.0
    foreach buffer [dict get $::above_register $name] {
        if {[dict exists $::removed_delays $buffer]} {
            set total [expr {$total + [dict get $::removed_delays $buffer]}]
        }
    }
    return $total
}
set removed_delays [dict create]
set kept_delays [dict create]
set late_names {}
dict for {name clock_pin} $clock_pins {
    if {![dict exists $latencies $clock_pin]} continue
    if {[sta::time_sta_ui [dict get $latencies $clock_pin SS]] > $latest_allowed} {
        lappend late_names $name
    }
}
foreach name $late_names {
    set clock_pin [dict get $clock_pins $name]
    set latency [expr {[sta::time_sta_ui [dict get $latencies $clock_pin SS]] - [earlier_by $name]}]
    foreach buffer [dict get $above_register $name] {
        if {$latency <= $latest_allowed} break
        if {[dict exists $removed_delays $buffer]} continue
        set delay [expr {[arrival_ss $buffer/Y] - [arrival_ss $buffer/A]}]
        set fits 1
        foreach pin [dict get $below_delay $buffer] {
            set pin_name [get_full_name $pin]
            set shift [expr {$delay + [earlier_by $pin_name]}]
            if {[dict exists $port_pins $pin_name] && [sta::time_sta_ui [dict get $latencies $pin SS]] - $shift < $earliest_allowed} {
                set fits "port register $pin_name would come early"
                break
            }
            if {[input_setup_slack $pin] < $shift + $eco_setup_margin} {
                set fits [format "register %s has %.1f ps of setup slack" $pin_name [input_setup_slack $pin]]
                break
            }
        }
        if {$fits ne "1"} {
            if {![dict exists $kept_delays $buffer]} {
                puts [format "eco late port registers: %s (%.1f ps) stays: %s" $buffer $delay $fits]
                dict set kept_delays $buffer 1
            }
            continue
        }
        dict set removed_delays $buffer $delay
        set latency [expr {$latency - $delay}]
    }
}
dict for {buffer delay} $removed_delays {
    set inst [$block findInst $buffer]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    clock_slew_before $input
    set loads [lmap iterm [$output getITerms] { if {[$iterm getInst] eq $inst} continue; set iterm }]
    [$inst findITerm A] disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    if {![fit_clock_slew $input "removal of $buffer"]} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$inst findITerm A] connect $input
        estimate_clock_net $input
        estimate_clock_net $output
        dict unset removed_delays $buffer
        continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    puts [format "eco late port registers: %s (%.1f ps) comes out, above %d registers, its loads back on %s" $buffer $delay \
        [llength [dict get $below_delay $buffer]] [$input getName]]
}
# The delay buffers that come out bring the mean earlier, and the bound with
# it, so the bound for the move below is taken from the mean that the
# removals leave.
lassign [::clock_arrival::measure clk] mean_clock mean_pins mean_corners
set mean_shift 0.0
dict for {pin corners} $mean_pins {
    set pin_name [get_full_name $pin]
    if {[dict exists $above_register $pin_name]} {
        set mean_shift [expr {$mean_shift + [earlier_by $pin_name]}]
    }
}
set mean_after [expr {$mean - $mean_shift / max(1, [dict size $mean_pins])}]
set latest_after [expr {$mean_after + 0.05 * $clock_period - $eco_port_skew_guard}]
set earliest_after [expr {$mean_after - 0.05 * $clock_period + $eco_port_skew_guard}]
# A register still late hangs its clock pin on the net that feeds its leaf
# buffer, a route-stage cut or a buffer of the gate's tree, where its inputs
# have the slack for it and it does not come early.
set raised 0
set late_kept 0
set still_late 0
dict for {name clock_pin} $clock_pins {
    if {![dict exists $latencies $clock_pin]} continue
    set latency [expr {[sta::time_sta_ui [dict get $latencies $clock_pin SS]] - [earlier_by $name]}]
    if {$latency <= $latest_after} continue
    incr still_late
    set iterm [sta::sta_to_db_pin $clock_pin]
    set leaf_driver [lindex [clock_drivers_above $iterm] 0]
    set saved 0.0
    if {$leaf_driver ne "" && [$leaf_driver findITerm A] ne "NULL" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
        set saved [expr {[arrival_ss [$leaf_driver getName]/Y] - [arrival_ss [$leaf_driver getName]/A]}]
    }
    set input_slack [expr {[input_setup_slack $clock_pin] - [earlier_by $name]}]
    if {$saved <= 0.0 || $input_slack < $saved + $eco_setup_margin || $latency - $saved < $earliest_after} {
        puts [format "eco late port register %s kept at %.1f ps (leaf %s, %.1f ps behind its feed, input setup slack %.1f ps)" $name \
            $latency [expr {$leaf_driver eq "" ? "none" : [$leaf_driver getName]}] $saved $input_slack]
        incr late_kept
        continue
    }
    set feed [[$leaf_driver findITerm A] getNet]
    set leaf_net [$iterm getNet]
    clock_slew_before $feed
    $iterm disconnect
    $iterm connect $feed
    if {![fit_clock_slew $feed "move of $name"]} {
        $iterm disconnect
        $iterm connect $leaf_net
        estimate_clock_net $leaf_net
        estimate_clock_net $feed
        incr late_kept
        continue
    }
    puts [format "eco late port register %s at %.1f ps moves above %s (%.1f ps) onto %s" $name $latency [$leaf_driver getName] $saved [$feed getName]]
    incr raised
}
puts [format "eco late port registers: %d later than %.1f ps at SS, %d delay buffers out; mean then %.1f ps, %d later than %.1f ps, %d move above their leaf buffer, %d stay late" \
    [llength $late_names] $latest_allowed [dict size $removed_delays] $mean_after $still_late $latest_after $raised $late_kept]
puts [format "eco clock slew: %d clock drivers grown, %d clock edits undone, against %.0f ps at SS" $clock_drivers_grown $clock_slew_undone $eco_clock_slew_target]

# CUT NETS
# A net that the buffers above cut keeps the extracted wire of the whole net
# on its driver's side, and the buffer's side has none, which reads hold far
# too high on the buffer's loads. Both sides get placement estimates before
# the timing repair.
set estimated 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    est::estimate_parasitic_net $net
    incr estimated
}
sta::delays_invalid
puts "eco cut nets: $estimated get placement estimates"
# The clock edits above move the mean clock arrival, so the port budgets'
# reference register is picked again.
read_constraints_again

# Setup repair runs inside a global router session and neither swaps pins nor
# buffers. On extracted parasitics the repair asks the global router for the
# nets it touches, and without a session OpenROAD crashes in
# GlobalRouter::addDirtyNet on the first pin swap or resize. Within a session
# its rebuffer stops with RSZ-0074 (a tree built from global routes that reach
# one pin of several), so gate cloning stands in for buffering.
pin_access
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence "unbuffer,sizeup,clone,vt_swap"
global_route -end_incremental -allow_congestion
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
set eco_hold_target [expr {$hold_margin + $eco_hold_guard}]
repair_timing -hold -hold_margin $eco_hold_target

# HOLD DELAY CELLS
# repair_timing cannot mend an endpoint at the end of a long wire, because it
# times the split net without wires and so sees its buffer make the path
# faster. Each endpoint still under the margin gets a delay cell beside its
# pin, where setup has room for one.
# The leaf nets that the port delay buffers cut are timed without wires too,
# and their registers read up to 7 ps less hold once routed, on either side
# of the buffer. Those registers get a delay cell up to a guard above the
# margin. The path ends are read before any other query, which frees them.
set hold_ends {}
foreach end [find_timing_paths -path_delay min -slack_max [expr {$eco_hold_target + $eco_port_clock_hold_guard}] -group_path_count 100000 -endpoint_path_count 1] {
    lappend hold_ends [get_property $end endpoint] [get_property $end slack]
}
set hold_pins {}
foreach {pin slack} $hold_ends {
    if {[$pin is_top_level_port] || [get_property $pin slack_max] < $eco_hold_delay_setup} continue
    set hold_target $eco_hold_target
    if {[dict exists $leaf_registers [get_full_name [$pin instance]]]} {
        set hold_target [expr {$eco_hold_target + $eco_port_clock_hold_guard}]
    }
    if {$slack < $hold_target} {
        lappend hold_pins $pin
    }
}
set delayed 0
foreach pin $hold_pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
    set microns [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $eco_hold_delay_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [expr {double($pin_x) / $microns}] [expr {double($pin_y) / $microns}]] \
        -buffer_name eco_hold_delay_$delayed -net_name eco_hold_delay_net_$delayed
    incr delayed
}
puts "eco hold: $delayed endpoints under the margin get a delay cell"
set_dont_use $dont_use

# LEGALIZATION
# Cells that the repair left in place with their footprint are locked while
# the legalizer runs, so that only new, resized and moved cells go to a legal
# site and the wires of their neighbours stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_place $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $legalizer_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set cells_after [cell_places]
set added 0
set resized 0
set moved 0
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    set place_before [dict get $cells_before $name]
    if {[lindex $place_before 0] ne [lindex $place 0]} {
        incr resized
    }
    if {[lrange $place_before 1 end] ne [lrange $place 1 end]} {
        incr moved
    }
}
set removed [llength [lmap name [dict keys $cells_before] { if {[dict exists $cells_after $name]} continue; set name }]]
puts "eco cells: $added added, $removed removed, $resized resized, $moved existing cells moved, [llength $locked] locked"

# WIRES
# A net whose cells were only resized in place keeps the routing stage's
# guides, and the router draws it again along them, because a high-fanout
# net routed afresh can come back a quarter longer and miss the slew limit.
proc pins_in_place {pins} {
    return [lmap pin $pins { lreplace $pin 1 1 }]
}
set nets_after [net_signatures]
set route_nets {}
set stripped 0
set clock_stripped 0
set new_nets 0
set kept_guides 0
dict for {name pins} $nets_after {
    set net [$block findNet $name]
    if {![dict exists $before $name]} {
        incr new_nets
        lappend route_nets $net
        continue
    }
    if {[dict get $before $name] eq $pins} continue
    if {[pins_in_place [dict get $before $name]] eq [pins_in_place $pins]} {
        incr kept_guides
    } else {
        lappend route_nets $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_stripped
        }
    }
}
puts "eco nets to route again: $stripped lose their wires ($clock_stripped clock nets, $kept_guides keep their guides), $new_nets are new, [dict size $nets_after] in all"

set marker_nets [marker_nets]
dict for {name net} $marker_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco routing markers: [dict size $marker_nets] signal and clock nets in the routing stage's markers lose their wires"

# GLOBAL ROUTE
# A fresh session's global router sees no demand from nets that have wires,
# and a full route there routes every net without them, so the nets to route
# are named: the new ones and those whose pins or cells moved.
# The global router writes every later report to the file that its first
# report named and keeps only a reference to the name, so the name is held in
# a variable.
foreach net $route_nets {
    grt::add_net_to_route $net
}
set congestion_report $reports/${eco_stage}_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_report
puts "eco global route: [llength $route_nets] nets"

# DETAILED ROUTING
# The router can stop with DRT-1231 on a pin that it finds no access point
# for, on a net that the repair did not touch (such as the SE pin of a queue
# flop). The named pins' nets then lose their wires too, and the routing
# starts again, at most three times. Any other error, or a fourth stop, fails
# the stage.
for {set attempt 1} {1} {incr attempt} {
    write_db $out/${eco_stage}_repair.odb
    file delete $reports/${eco_stage}_route_$attempt.log
    flush stdout
    set failed [catch {exec env ECO_ROUTE_ATTEMPT=$attempt openroad -no_init -no_splash -threads $eco_threads -exit \
        flow/eco_$design.tcl >@ stdout 2>@ stderr}]

    set stream [open $reports/${eco_stage}_route_$attempt.log]
    set text [read $stream]
    close $stream
    set markers [lmap {match count} [regexp -all -inline {Number of violations = (\d+)} $text] { set count }]
    puts "eco routing, attempt $attempt: markers after each iteration: $markers"
    if {!$failed} break

    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] { set pin }]
    if {[llength $pins] == 0} {
        error "eco routing failed in attempt $attempt"
    }
    if {$attempt >= 3} {
        error "eco routing stopped with DRT-1231 three times, last on $pins"
    }
    foreach name $pins {
        set slash [string last / $name]
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco routing: DRT-1231 names $name, which the database does not hold"
        }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco routing: DRT-1231 on $name, net [$net getName] loses its wires (attempt $attempt)"
    }
    global_route -start_incremental
    global_route -end_incremental
}
