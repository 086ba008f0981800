# Timing, area and electrical reports of a stage, at SS for setup and FF for hold.
proc write_stage_reports {stage} {
    set reports $::out/reports
    tee -quiet -file $reports/${stage}_area.txt {report_design_area}
    tee -quiet -file $reports/${stage}_setup.txt {report_worst_slack -max}
    tee -quiet -append -file $reports/${stage}_setup.txt {report_tns -max}
    report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $reports/${stage}_setup.txt
    tee -quiet -file $reports/${stage}_hold.txt {report_worst_slack -min}
    tee -quiet -append -file $reports/${stage}_hold.txt {report_tns -min}
    report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -digits 1 >> $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}
