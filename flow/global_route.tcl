set clock_tree_built 1
set previous_stage 8_cts
source flow/load.tcl
set reports $out/reports

# ROUTING RESOURCES
# A quarter of every layer's tracks is held back, the router's usual
# derating, which the count of wires per cut also assumes.
set_global_routing_layer_adjustment $signal_layers 0.25

pin_access
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $reports/9_congestion.rpt
estimate_parasitics -global_routing

# ELECTRICAL AND TIMING REPAIR
# Each repair moves cells, so the changed nets are routed again at once.
set_dont_use $dont_use
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repair_timing.rpt
estimate_parasitics -global_routing
global_connect

# REPORTS
tee -quiet -file $reports/9_area.txt {report_design_area}
tee -quiet -file $reports/9_setup.txt {report_worst_slack -max}
tee -quiet -append -file $reports/9_setup.txt {report_tns -max}
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $reports/9_setup.txt
tee -quiet -file $reports/9_hold.txt {report_worst_slack -min}
tee -quiet -append -file $reports/9_hold.txt {report_tns -min}
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -digits 1 >> $reports/9_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_electrical.txt

write_db $out/9_global_route.odb
