set clock_tree_built 1
set previous_stage 10_detail_route
source flow/load.tcl
source flow/reports.tcl
source flow/clock_slew.tcl
set reports $out/reports
set block [ord::get_db_block]

# The router's result depends on its thread count, so the stage pins it and
# a rebuild gives the same database.
set_thread_count $eco_threads

# EXTRACTED PARASITICS
# They come from the routing stage's own extraction, since extracting here
# would drop the router's patches from the database.
foreach corner $timing_corners {
    read_spef -corner $corner $out/10_detail_route.spef
}

proc eco_summary {label} {
    set clock_worst 0.0
    set clock_misses 0
    dict for {driver slew} [clock_net_slews] {
        set clock_worst [expr {max($clock_worst, $slew)}]
        if {$slew > $::eco_clock_slew_target} {
            incr clock_misses
        }
    }
    puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew violations, clock slew %.1f ps at SS (%d nets above %.0f ps)" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::max_slew_violation_count] $clock_worst $clock_misses $::eco_clock_slew_target]
}
eco_summary routed

# NET SIGNATURES
# A net whose pins change, or whose cells move or change size, loses its
# wires, so that the router draws it afresh.
proc net_signatures {} {
    set signatures {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures]

# REPAIR
# The clock nets are repaired last, since the timer's parasitics do not
# follow those edits and the placement estimate stands in from then on.
global_route -start_incremental
set_dont_use $dont_use
repair_design_free
repair_timing -setup -setup_margin $eco_setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
repair_clock_slew $eco_clock_slew_target clock_split_eco
estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect

set rerouted 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $reports/10_1_eco_congestion.rpt

# DETAILED ROUTING
# The router can stop with DRT-1231 on a pin that it finds no access point
# for, on a net that the repair did not touch (slice 7: the SE pin of a
# flop beside a moved one). The named pins' nets then lose their wires too,
# and the routing starts again, at most three times. Any other error, or a
# fourth stop, fails the stage.
proc route_eco {attempt} {
    set log $::reports/10_1_eco_route_$attempt.log
    set route [list detailed_route -output_drc $::reports/10_1_eco_route_drc.rpt \
        -droute_end_iter $::eco_route_iterations -verbose 1]
    set failed [catch {tee -file $log $route} message]
    if {!$failed} {
        return {}
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    set names [lmap {match pin} $pins { set pin }]
    if {[llength $names] == 0} {
        error "eco routing failed: $message"
    }
    return $names
}
for {set attempt 1} {1} {incr attempt} {
    set pins [route_eco $attempt]
    if {[llength $pins] == 0} break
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
    global_route -end_incremental -congestion_report_file $reports/10_1_eco_congestion_$attempt.rpt
}
check_antennas -report_file $reports/10_1_eco_antennas.txt

write_db $out/10_1_eco.odb

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/10_1_eco.spef
foreach corner $timing_corners {
    read_spef -corner $corner $out/10_1_eco.spef
}
eco_summary repaired
write_stage_reports 10_1_eco
