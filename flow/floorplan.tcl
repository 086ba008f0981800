source flow/config/kit.tcl
source flow/config/$::env(DESIGN).tcl
set out build/$design
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists blocks]} {
    foreach block $blocks {
        read_lef build/$block/views/$block.lef
    }
}
read_verilog $out/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN SWAP
# Every plain rising-edge flop becomes the scan flop of the same drive and
# flavour; its scan input stays open until the chains are stitched by location.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}.scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan swap: $swapped flops"

# DIE, MACROS AND PINS
set row_height 0.27
proc masters_named {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc on_row {y} {
    return [expr {$::core_margin + floor(($y - $::core_margin) / $::row_height + 1e-6) * $::row_height}]
}

source flow/floorplan_$design.tcl

write_db $out/2_floorplan.odb
