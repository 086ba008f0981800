source flow/config/kit.tcl
source flow/config/$::env(DESIGN).tcl
set out build/$design
set_thread_count $thread_count

read_db $out/5_global_place.odb
set block [ord::get_db_block]

# CLOCK DOMAINS
# Each scan flop is traced back through clock gates and buffers to its clock
# port, since a chain must not mix domains.
proc clock_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set input NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set input [$driver findITerm CLK]
                if {$input eq "NULL"} {
                    set input [$driver findITerm A]
                }
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend domain_flops [clock_port [[$inst findITerm CLK] getNet]] [list $inst $x $y]
    }
}

# CHAIN ORDER
# The chains of a domain take vertical stripes with equal shares of its scan
# flops. Each runs down the west half of its stripe and back up the east half,
# so both of its ends lie near the scan pins on the north edge.
set chains [lrepeat $scan_chains {}]
foreach {domain first last} $scan_domains {
    set flops [lsort -integer -index 1 [dict get $domain_flops $domain]]
    set count [expr {$last - $first + 1}]
    set chain_length [expr {int(ceil([llength $flops] / double($count)))}]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set share [expr {$chain - $first}]
        set stripe [lrange $flops [expr {$share * $chain_length}] [expr {($share + 1) * $chain_length - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set up [lsort -integer -index 2 [lrange $stripe $half end]]
        set order [lmap entry [concat $down $up] { lindex $entry 0 }]

        # A chain must not end on the first stage of a synchronizer, whose
        # output would then reach a port.
        if {[string match *.stage1* [[lindex $order end] getName]]} {
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        }
        lset chains $chain $order
    }
}
set chained [lmap {domain first last} $scan_domains { set domain }]
dict for {domain flops} $domain_flops {
    if {$domain ni $chained} {
        error "[llength $flops] scan flops on clock $domain have no chain"
    }
}

# STITCHING
# The scan flop has only QN, so every link inverts the shifted data.
set tie_loads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie [$output getNet]
    $output disconnect
    $output connect $source
    lappend tie_loads $tie
    puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}

# The constant that the RTL drove onto scan_out is left without loads.
foreach net [lsort -unique $tie_loads] {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

write_db $out/6_scan_stitch.odb
