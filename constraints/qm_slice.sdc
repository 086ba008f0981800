if {![info exists timing_mode]} {
    set timing_mode flow
}

# CLOCKS
if {$timing_mode eq "shift"} {
    set clock_period 10000.0
} else {
    set clock_period 937.5
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODES
# The flow leaves scan_en free, so that one pass repairs both the functional
# and the shift paths; each sign-off mode then holds it.
switch $timing_mode {
    flow {
        # The test mode only bypasses the reset synchronizers, on paths that
        # the shift mode times at its own period.
        set_case_analysis 0 [get_ports test_mode]
    }
    func -
    bist {
        # Functional and memory BIST operation run with scan off.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Scan shift holds the scan enable and the test mode high throughout.
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
}

# LOADS AND DRIVERS
set_load 4 [all_outputs]

# Timing views are written without drivers, since the model would count the
# clock driver into every arc.
if {![info exists write_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 600
set output_budget 600

# Every input is launched by a register of the top, whose clock arrives with
# the slice's mean, and comes through at least the register and one buffer.
# The top's timing holds that minimum against this view's hold checks.
set input_minimum 30

# REQUEST BUSES
set request_inputs [get_ports {req_valid* req_op* req_chan* req_token* req_slot*}]
set_input_delay {*}$outside -max $input_budget $request_inputs
set_input_delay {*}$outside -min $input_minimum $request_inputs
set_output_delay {*}$outside -max $output_budget [get_ports credit_return*]
set_output_delay {*}$outside -min 0 [get_ports credit_return*]

# RESPONSE LANES
set lane_outputs [get_ports {rsp_west_* rsp_east_*}]
set_output_delay {*}$outside -max $output_budget $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# WAKE EVENTS
set_input_delay {*}$outside -max $input_budget [get_ports wake_ready]
set_input_delay {*}$outside -min $input_minimum [get_ports wake_ready]
set wake_outputs [get_ports {wake_valid wake_core* wake_chan* wake_side}]
set_output_delay {*}$outside -max $output_budget $wake_outputs
set_output_delay {*}$outside -min 0 $wake_outputs

# CONFIGURATION
set config_inputs [get_ports {cfg_valid cfg_write cfg_word cfg_chan* cfg_wdata*}]
set_input_delay {*}$outside -max $input_budget $config_inputs
set_input_delay {*}$outside -min $input_minimum $config_inputs
set config_outputs [get_ports {cfg_done cfg_rdata*}]
set_output_delay {*}$outside -max $output_budget $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# CONTROL AND MEMORY BIST
set control_inputs [get_ports {rst_n bist_run}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min $input_minimum $control_inputs
set control_outputs [get_ports {ready idle bist_busy bist_done bist_fail}]
set_output_delay {*}$outside -max $output_budget $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# SCAN
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $input_budget $scan_controls
set_input_delay {*}$outside -min $input_minimum $scan_controls

# The scan enable changes only between shift and capture, and every sign-off
# mode holds it, so the flow times it to the shift period.
if {$timing_mode eq "flow"} {
    set_max_delay 10000 -from [get_ports scan_en]
}
set_input_delay {*}$outside -max $input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min $input_minimum [get_ports scan_in*]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The tester samples the scan outputs in shift alone, so the other modes
# bound them to the shift period. Timed at the core period, they would pull
# the chains' last flops to the north edge.
if {$timing_mode ne "shift"} {
    set_max_delay 10000 -to [get_ports scan_out*]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views exist at the typical corner only.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
