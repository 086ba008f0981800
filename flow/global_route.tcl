set previous_stage 7_detail_place
source flow/load.tcl
set reports $out/reports

# ROUTING RESOURCES
# A quarter of every layer's tracks is held back, the router's usual
# derating, which the count of wires per cut also assumes.
set_global_routing_layer_adjustment $signal_layers 0.25

# Until the clock tree is built, this route of the placed database is an
# estimate of the fill and overflow, with the clock nets routed as signals.
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $reports/8_congestion.rpt
estimate_parasitics -global_routing

# REPORTS
tee -quiet -file $reports/8_setup.txt {report_worst_slack -max}
tee -quiet -append -file $reports/8_setup.txt {report_tns -max}
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $reports/8_setup.txt
tee -quiet -file $reports/8_hold.txt {report_worst_slack -min}
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/8_hold.txt

write_db $out/8_global_route.odb
