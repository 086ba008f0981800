set previous_stage 6_scan_stitch
source flow/load.tcl
set reports $out/reports

# REGIONS
# The regions hold each core port beside its slice through global placement.
# With repair's repeaters inside them the legalizer cannot place a port's
# registers, so they are released here, and legalization moves each cell
# only a little from where global placement put it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# TIE CELLS
# Each load gets a tie cell of its own beside it. Synthesis gives each level
# one tie cell of each kind, which would drive 256 SRAM pins across the slice
# and the TAP's 14 reset and set pins at the top.
foreach {cell port} [concat $tie_high $tie_low] {
    repair_tie_fanout -separation 1 [lindex [get_lib_pins */$cell/$port] 0]
}

# PORT BUFFERS
# buffer_ports leaves out the inputs under case analysis, such as test_mode
# and the scan inputs, whose nets would run bare to all four slices. Each of
# those gets a buffer at its pin here, so that electrical repair below
# buffers its net.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set db [ord::get_db]
set bare_inputs 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    incr bare_inputs
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] input_buffer_bare$bare_inputs]
    set buffered [odb::dbNet_create $block input_net_bare$bare_inputs]
    foreach load $loads {
        $load disconnect
        $load connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}
puts "input ports buffered after buffer_ports: $bare_inputs"
if {[file exists flow/repeaters_$design.tcl]} {
    source flow/repeaters_$design.tcl
}
global_connect
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The top's repeaters crowd the strips beside slices 1 and 2, which every bus
# passes, and the legalizer can find no room for some cells within its usual
# 100 rows there, so a level may let cells move further.
set_dont_use $dont_use
repair_design_free
# The top's flight nets are repaired on their own, with the resistance and
# capacitance of M6 and M7, which carry them.
if {[info exists flight_nets]} {
    foreach net $flight_nets {
        $net setDoNotTouch 0
    }
    set_wire_rc -signal -layers {M6 M7}
    estimate_parasitics -placement
    repair_design_free
    source $platform_dir/setRC.tcl
}
detailed_placement -max_displacement $legalizer_displacement
estimate_parasitics -placement

# SETUP REPAIR
# The clocks are still ideal, so only setup is repaired here; hold waits for
# the tree. Repair takes out no buffers, because a bus valid would then drive
# a slice pin bare, and an electrical repair run after it buffers the long
# lane nets for slew alone and leaves setup far worse.
repair_timing -setup -setup_margin 0 -sequence "sizeup,swap,buffer,vt_swap"
detailed_placement -max_displacement $legalizer_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
tee -quiet -file $reports/7_area.txt {report_design_area}
report_cell_usage -verbose -file $reports/7_cells.txt
tee -quiet -file $reports/7_setup.txt {report_worst_slack -max}
tee -quiet -append -file $reports/7_setup.txt {report_tns -max}
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $reports/7_setup.txt
tee -quiet -file $reports/7_hold.txt {report_worst_slack -min}
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/7_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.txt

write_db $out/7_detail_place.odb
