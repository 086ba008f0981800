set clock_tree_built 1
set previous_stage 9_global_route
source flow/load.tcl
set reports $out/reports

# DETAILED ROUTING
# The routing layers are those that set_routing_layers gave on loading.
# Every third iteration writes its markers, so that a route stopped before its
# end still shows where they lie.
detailed_route -output_drc $reports/10_route_drc.rpt -drc_report_iter_step 3 -droute_end_iter $route_iterations -verbose 1

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this check has nothing
# to find; it stays so that a kit update with rules would show here.
check_antennas -report_file $reports/10_antennas.txt

# REPORTS
estimate_parasitics -global_routing
read_constraints_again
tee -quiet -file $reports/10_area.txt {report_design_area}
tee -quiet -file $reports/10_setup.txt {report_worst_slack -max}
tee -quiet -append -file $reports/10_setup.txt {report_tns -max}
tee -quiet -file $reports/10_hold.txt {report_worst_slack -min}

write_db $out/10_detail_route.odb

# A level with an ECO stage repairs on extracted parasitics, which are taken
# here after the database is written, since extraction drops the router's
# patches.
if {[file exists flow/eco_$design.tcl]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/10_detail_route.spef
}
