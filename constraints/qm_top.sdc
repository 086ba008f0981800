if {![info exists timing_mode]} {
    set timing_mode flow
}

# CLOCKS
if {$timing_mode eq "shift"} {
    set core_period 10000.0
    set apb_period 10000.0
    set tap_period 10000.0
} else {
    set core_period 937.5
    set apb_period 10000.0
    set tap_period 40000.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
create_clock -name tck -period $tap_period [get_ports tck]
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
        # The scan inputs are held low outside scan test. The slices' timing
        # views carry no scan enable, so their chains would otherwise be timed
        # from the north pins at the core period; the shift mode times them.
        set_case_analysis 0 [get_ports scan_in*]
    }
    func -
    bist {
        # Functional and memory BIST operation run with scan off.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        # The scan inputs are held low outside scan test. The slices' timing
        # views carry no scan enable, so this removes their chains from the
        # functional paths; the shift mode times them.
        set_case_analysis 0 [get_ports scan_in*]
    }
    shift {
        # Scan shift holds the scan enable and the test mode high throughout.
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
}

# LOADS AND DRIVERS
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set tap_outside [at_mean_arrival tck]

# CORE PORTS
set core_inputs [get_ports {core*_req_valid core*_req_op* core*_req_chan* core*_req_token* core*_rsp_ready core*_wake_ready}]
set_input_delay {*}$core_outside -max 330 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {core*_req_ready core*_rsp_valid core*_rsp_token* core*_rsp_status* core*_wake_valid core*_wake_chan* core*_wake_side}]
set_output_delay {*}$core_outside -max 330 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# TAP
# The tester drives tms and tdi and samples tdo a quarter period from the tck
# edges; tdo leaves on the falling edge.
set_input_delay {*}$tap_outside -max [expr {$tap_period / 4}] [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max [expr {$tap_period / 4}] [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# RESETS
# rst_n and preset_n are asynchronous and reach only the first stage of their
# two-stage synchronizers. Each is bounded to one period of its sampling
# clock, which keeps the pin's wire short, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports preset_n]
set_false_path -hold -from [get_ports preset_n]

# trst_n clears the TAP flops asynchronously, as IEEE 1149.1 requires, and the
# tester holds tms high while it releases them, so the controller stays in
# Test-Logic-Reset whichever tck edge sees the release. It is bounded to one
# tck period and has no removal check.
set_max_delay $tap_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# CROSSINGS
# APB requests and acknowledges cross by a handshake through synchronizers,
# with the data held stable meanwhile. Bound the skew between the bits to one
# clk period, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The BIST start and status cross between tck and clk through synchronizers.
# Bound them to one clk period, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# SCAN
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 330 $scan_controls
set_input_delay {*}$core_outside -min 0 $scan_controls

# The scan enable changes only between shift and capture, and every sign-off
# mode holds it, so the flow times it to the shift period.
if {$timing_mode eq "flow"} {
    set_max_delay 10000 -from [get_ports scan_en]
}

# SLEW LIMIT
# The slices' timing views carry no slew limit on their pins. Every mode holds
# every pin, slice pins included, to the cell libraries' default of 320 ps, so
# that repair and the electrical check both see a slice input.
set_max_transition 320 [current_design]

# Chains 0 to 31 and 34 to 97 shift on clk, chain 32 on pclk and chain 33 on
# tck.
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 98} {incr bit} {
    if {$bit ni {32 33}} {
        lappend core_scan_inputs scan_in\[$bit\]
        lappend core_scan_outputs scan_out\[$bit\]
    }
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_outside -max 330 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 330 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[32]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[32]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[32]}]
set_input_delay {*}$tap_outside -max [expr {$tap_period / 4}] [get_ports {scan_in[33]}]
set_input_delay {*}$tap_outside -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$tap_outside -max [expr {$tap_period / 4}] [get_ports {scan_out[33]}]
set_output_delay {*}$tap_outside -min 0 [get_ports {scan_out[33]}]

# The tester samples the scan outputs in shift alone, so the other modes
# bound the clk chains to the shift period. At the core period the chains of
# the far slices cannot reach the north edge. The pclk and tck chains keep
# their own clocks' budgets, because on the tck chain the bound would also
# take in its 10 ns output delay.
if {$timing_mode ne "shift"} {
    set_max_delay 10000 -to $core_scan_outputs
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The wake SRAM views exist at the typical corner only.
set sram_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
