set previous_stage 6_scan_stitch
source flow/load.tcl
set reports $out/reports
estimate_parasitics -placement

# REGIONS
# The regions hold each core port beside its slice through global placement.
# With repair's repeaters inside them the legalizer failed to place a port's
# registers (top 14), so they are released here, and legalization moves each
# cell only a little from where global placement put it.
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

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ELECTRICAL REPAIR
# The top's repeaters crowd the strips beside slices 1 and 2, which every bus
# passes, and the legalizer found no room for 105 cells within its usual 100
# rows there (top 15), so a level may let cells move further.
set_dont_use $dont_use
repair_design
detailed_placement -max_displacement $legalizer_displacement
estimate_parasitics -placement

# SETUP REPAIR
# The clocks are still ideal, so only setup is repaired here; hold waits for
# the tree.
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
# Taking out buffers can leave a long net bare: after top 16's setup repair a
# bus valid drove slice 3's pin with 2.5 ns of slew. Electrical repair runs
# again on what the setup repair left.
repair_design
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
