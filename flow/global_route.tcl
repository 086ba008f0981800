set clock_tree_built 1
set previous_stage 8_cts
source flow/load.tcl
set reports $out/reports

# ROUTING RESOURCES
# A sixth of every layer's tracks is held back for the detailed router. With
# the usual quarter, the slice's horizontal wires cannot find their way
# round the SRAMs, which block M2 to M4, and global routing does not converge.
set_global_routing_layer_adjustment $signal_layers 0.15
if {[info exists route_layer_adjustments]} {
    dict for {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# CLOCK RULES
# Where edges stay congested, the router takes the non-default rule off about
# 20 clock nets there and routes every net again, until none is left. The
# top's tree has 379 such nets and each of these rounds takes about 15
# minutes there (run record 20), so a level can route its clock nets with the
# default rule from the start.
if {[info exists route_clock_rules] && !$route_clock_rules} {
    set plain_clock_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr plain_clock_nets
        }
    }
    puts "clock nets routed with the default rule: $plain_clock_nets"
}

# The route is kept even where edges stay congested, so that they can be read
# from the database. The stage fails at its end where more edges than the
# level's route_overflow_limit are left.
# A level may stop the router's extra iterations earlier, where a route that
# keeps overflow is read for its causes rather than left to converge.
if {![info exists route_congestion_iterations]} {
    set route_congestion_iterations 30
}
set congestion_report $reports/9_congestion.rpt
file delete -force $congestion_report
# A level may give the first route options of its own (route_options).
if {![info exists route_options]} {
    set route_options {}
}
pin_access
global_route -congestion_iterations $route_congestion_iterations -verbose -allow_congestion \
    -congestion_report_file $congestion_report {*}$route_options
estimate_parasitics -global_routing
read_constraints_again

# CLOCK BALANCE ON THE ROUTE
# A level whose tree is its own balances it again on the routed clock wires,
# which spread the regions' means far wider than the tree stage's estimate.
if {[file exists flow/clock_balance_$design.tcl]} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    source flow/clock_balance_$design.tcl
    clock_balance_restore
    proc clock_balance_measure {} {
        detailed_placement -max_displacement $::legalizer_displacement
        global_connect
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        global_route -start_incremental
    }
    global_route -start_incremental
    clock_balance
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    read_constraints_again
    dict for {name count} $clock_padding {
        puts "clock balance on the route: $name has $count delay buffers"
    }
}

# FIRST ROUTE
# The first route, balanced, is kept before any repair, so that its paths
# and guides can be read while the repair rounds run. The log states the
# guide length of the flight nets by layer, which the placement and tree
# stages estimate on M6 and M7, and the worst setup path on the route's wires.
proc guide_length_by_layer {nets} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lengths [dict create]
    foreach net $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
        }
    }
    return [lmap {layer length} [lsort -stride 2 -index 0 $lengths] { format "%s %.0f um" $layer [expr {$length / double($dbu)}] }]
}
set first_flights [flight_nets]
puts "first route: [llength $first_flights] flight nets, guides by layer: [join [guide_length_by_layer $first_flights] {, }]"
report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 1
write_db $out/9_0_first_route.odb

# ELECTRICAL AND TIMING REPAIR
# Every incremental route keeps the congestion that the first one left, since
# without -allow_congestion the incremental router keeps trying to clear a few
# edges each one track over and does not return.
# Each repair moves cells, so the changed nets are routed again, and a net
# routed again round the SRAMs can break slew or setup anew. The rounds stop
# once a route leaves neither.
# A level that sets route_clock_slew_target also repairs the clock nets that
# miss it on the global route's wires, which run longer than the tree stage's
# estimate where a leaf's registers lie on both sides of an SRAM.
source flow/clock_slew.tcl
set_dont_use $dont_use
# A level may set fewer rounds in route_repair_rounds.
if {![info exists route_repair_rounds]} {
    set route_repair_rounds 3
}
if {![info exists route_hold_setup_margin]} {
    set route_hold_setup_margin 0
}
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    set clock_repairs 0
    if {[info exists route_clock_slew_target]} {
        global_route -start_incremental
        set clock_repairs [repair_clock_slew $route_clock_slew_target clock_split_route$round]
        # The timer's routed parasitics do not follow these edits, so the
        # placement estimate stands in until the nets are routed again.
        estimate_parasitics -placement
        detailed_placement -max_displacement $legalizer_displacement
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        read_constraints_again
    }
    # A level that sets route_electrical_session repairs slew and capacitance
    # in a router session of its own, and its new buffers are legalized and
    # routed before timing repair reads the wires.
    if {[info exists route_electrical_session] && $route_electrical_session} {
        global_route -start_incremental
        repair_design_free -verbose
        detailed_placement -max_displacement $legalizer_displacement
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        read_constraints_again
        puts [format "repair round %d: electrical repair routed, setup %.1f ps, %d slew violations" $round \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::max_slew_violation_count]]
    } else {
        repair_design_free -verbose
    }
    repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
    # A level may leave hold to a later stage (route_hold_repair 0), since
    # every hold buffer reroutes the dirty nets through a full router run.
    if {![info exists route_hold_repair] || $route_hold_repair} {
        unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
        repair_timing -hold -hold_margin $hold_margin -setup_margin $route_hold_setup_margin
        set_dont_use $dont_use
    }
    global_route -start_incremental
    detailed_placement -max_displacement $legalizer_displacement
    # The router writes the congestion of each incremental route to the file
    # that the first route named.
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    read_constraints_again

    set setup_slack [sta::worst_slack_cmd max]
    set slew_violations [sta::max_slew_violation_count]
    puts [format "repair round %d: setup %.1f ps, %d slew violations" $round [sta::time_sta_ui $setup_slack] $slew_violations]
    if {$setup_slack >= 0 && $slew_violations == 0 && $clock_repairs == 0} {
        break
    }
}
global_connect

# REPORTS
source flow/reports.tcl
write_stage_reports 9

write_db $out/9_global_route.odb

# CONGESTION LEFT
# The router writes its report only when a route leaves congestion.
set congested 0
if {[file exists $congestion_report]} {
    set stream [open $congestion_report]
    set congested [regexp -all {violation type} [read $stream]]
    close $stream
}
puts "global route: $congested congested edges left ([file tail $congestion_report])"
if {$congested > $route_overflow_limit} {
    error "global route left $congested congested edges, more than $route_overflow_limit"
}
