set design qm_top
set blocks {qm_slice}

# SYNTHESIS
set rtl_top rtl/qm_top.v
set clock_period 937.5
set abc_delay_target 800

# FLOORPLAN
# The slices stand in a column between a 10 um strip on each long edge, with
# 10 um channels between them and the 55 um north strip above.
set edge_strip 10.0
set slice_channel 10.0
set north_strip 55.0
set core_margin 0.54
set target_utilization 0.52
set macro_halo 2.0

# PINS
set horizontal_pin_layer M4
set vertical_pin_layer M5

# POWER GRID
set bump_pitch 50.0
set supply_pin_layer M9

# PLACEMENT
set tap_distance 25
set placement_density 0.70

# SCAN
set scan_domains {clk 0 31 pclk 32 32 tck 33 33}
set scan_chains 34
set longest_chain 512

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
