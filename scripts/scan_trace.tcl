set level $::env(SCAN_LEVEL)
set netlist $::env(SCAN_NETLIST)
set report_file $::env(SCAN_REPORT)
set ::env(DESIGN) $level
source flow/config/kit.tcl
source flow/config/$level.tcl

# DESIGN
if {[string match *.odb $netlist]} {
    read_db $netlist
    write_verilog $::env(SCAN_VERILOG)
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {[info exists blocks]} {
        foreach name $blocks {
            read_lef build/$name/views/$name.lef
        }
    }
    read_verilog $netlist
    link_design $level
}
set block [ord::get_db_block]

# Chains of the hardened blocks, traced beforehand in their own netlists
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCK_REPORT)]} {
    set stream [open $::env(SCAN_BLOCK_REPORT)]
    foreach line [split [read $stream] \n] {
        if {[lindex $line 0] eq "chain"} {
            dict set block_chains [lindex $line 1] $line
        }
    }
    close $stream
}

proc cell_kind {inst} {
    set master [$inst getMaster]
    if {[info exists ::blocks] && [$master getName] in $::blocks} {
        return block
    }
    switch -glob [$master getName] {
        SDF* { return flop }
        DFF* - DHL* - DLL* { return plain }
        BUF* - HB* { return buffer }
        INV* { return inverter }
        ICG* { return gate }
    }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# CLOCK DOMAINS
# A clock pin is traced back through clock gates, buffers and inverters to
# its port.
proc clock_port {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set input NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                switch [cell_kind $driver] {
                    gate { set input [$driver findITerm CLK] }
                    buffer - inverter { set input [$driver findITerm A] }
                }
            }
        }
        if {$input eq "NULL"} {
            return unknown
        }
        set net [$input getNet]
    }
    if {$net eq "NULL"} {
        return unknown
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# SCAN LOADS
# The next link of a chain is every scan input reached from a net through
# buffers and inverters, since repair can buffer a link together with
# functional loads.
proc scan_loads {net inverted} {
    set found {}
    set pending [list [list $net $inverted]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inverted
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
                lappend found [list port $bit $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set kind [cell_kind $inst]
            switch $kind {
                flop {
                    if {$pin eq "SI"} {
                        lappend found [list flop $inst $inverted]
                    }
                }
                buffer - inverter {
                    set next [output_net $inst]
                    if {$next ne "NULL"} {
                        lappend pending [list $next [expr {$inverted ^ ($kind eq "inverter")}]]
                    }
                }
                block {
                    if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                        lappend found [list block $inst $bit $inverted]
                    }
                }
            }
        }
    }
    return $found
}

proc describe {load} {
    switch [lindex $load 0] {
        port { return "scan_out\[[lindex $load 1]\]" }
        flop { return [[lindex $load 1] getName] }
        block { return "[[lindex $load 1] getName]/scan_in\[[lindex $load 2]\]" }
    }
}

# CHAINS
set width 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        set width [expr {max($width, $bit + 1)}]
    }
}
set report [open $report_file w]
set chained [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {[cell_kind $inst] eq "flop"} {
        incr flop_count
    }
}

for {set chain 0} {$chain < $width} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inverted 0
    set clocks {}
    set segments {}
    set status ok
    while {1} {
        if {$net eq "NULL"} {
            set status "broken after $length flops at an unconnected pin"
            break
        }
        set loads [scan_loads $net $inverted]
        if {[llength $loads] == 0} {
            set status "broken after $length flops at net [$net getName]"
            break
        }
        if {[llength $loads] > 1} {
            set status "forks after $length flops at net [$net getName] into [lmap load $loads { describe $load }]"
            break
        }
        set load [lindex $loads 0]
        set inverted [lindex $load end]
        switch [lindex $load 0] {
            port {
                set bit [lindex $load 1]
                if {$bit != $chain} {
                    set status "ends at scan_out\[$bit\]"
                }
                break
            }
            flop {
                set inst [lindex $load 1]
                if {[dict exists $chained [$inst getName]]} {
                    set status "meets [$inst getName] a second time"
                    break
                }
                dict set chained [$inst getName] $chain
                incr length
                lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
                set output [$inst findITerm QN]
                if {$output ne "NULL"} {
                    set inverted [expr {!$inverted}]
                } else {
                    set output [$inst findITerm Q]
                }
                set net [$output getNet]
            }
            block {
                lassign $load kind inst bit
                if {![dict exists $block_chains $bit]} {
                    set status "enters [describe $load], which has no traced chain $bit"
                    break
                }
                set inner [dict get $block_chains $bit]
                if {[dict get $inner status] ne "ok"} {
                    set status "enters [describe $load], whose chain is [dict get $inner status]"
                    break
                }
                incr length [dict get $inner length]
                set inverted [expr {$inverted ^ [dict get $inner inverted]}]
                foreach clock [dict get $inner clocks] {
                    lappend clocks [clock_port [[$inst findITerm $clock] getNet]]
                }
                lappend segments "[$inst getName]:$bit"
                set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
            }
        }
    }
    set clocks [lsort -unique $clocks]
    puts $report [list chain $chain length $length inverted $inverted clocks $clocks blocks $segments status $status]
}

puts $report [list flops $flop_count chained [dict size $chained]]
foreach inst [$block getInsts] {
    switch [cell_kind $inst] {
        flop {
            if {![dict exists $chained [$inst getName]]} {
                puts $report [list unchained [$inst getName]]
            }
        }
        plain {
            puts $report [list plain [$inst getName] [[$inst getMaster] getName]]
        }
    }
}
puts $report end
close $report
