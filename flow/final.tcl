set clock_tree_built 1
# A level with an ECO script finishes from the database of the ECO's last
# round: ECO rounds (make ECO=N, 0 for none, which finishes from the detailed
# route).
set eco_rounds [expr {[info exists ::env(ECO)] ? $::env(ECO) : 7}]
set eco [expr {[file exists flow/eco_$::env(DESIGN).tcl] && $eco_rounds > 0}]
set previous_stage [expr {$eco ? "10_${eco_rounds}_eco" : "10_detail_route"}]
set load_spef build/$::env(DESIGN)/$previous_stage.spef
source flow/load.tcl
set reports $out/reports

# FILL
# Only fillers go in after routing: the decap cells carry M1 shapes that can
# break spacing to the routed wires.
# A filler must match the threshold implant of its neighbours, so every
# flavour is offered.
filler_placement [concat {*}[lmap flavour {R L SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/11_final.odb
write_def $out/11_final.def
write_verilog $out/11_final.v

# PARASITICS
# The kit has one set of extraction rules, used at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/11_final.spef

# REPORTS
foreach corner $timing_corners {
    read_spef -corner $corner $out/11_final.spef
}
source flow/reports.tcl
write_stage_reports 11
tee -quiet -file $reports/11_clock_tree.txt {report_clock_skew}
