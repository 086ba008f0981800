set design qm_top
set blocks {qm_slice}

# SYNTHESIS
set rtl_top rtl/qm_top.v
set clock_period 937.5
set abc_delay_target 800
# Each core port is mapped on its own (run record 30).
set synth_separate {qm_core_port$*}

# FLOORPLAN
# The slices stand in a column between a strip on each long edge, with 10 um
# channels between them and the 54 um north strip above. The strips take the
# die to just under 150 um, the width of three bump columns, and the slices'
# height then sets the aspect at 5.5:1. The 14.9 um strips beside a
# 120 um slice overflow vertically with a core port's own wiring (run record
# 22).
set edge_strip 19.9
set slice_channel 10.0
set north_strip 54.0
set core_margin 0.54
set target_utilization 0.52
# A 2 um keep-out would leave the side strips too narrow for the core ports
# beside each slice, and the ports would spill into the north strip.
set macro_halo 1.0

# PINS
set horizontal_pin_layer M4
set vertical_pin_layer M5

# POWER GRID
set bump_pitch 50.0
set supply_pin_layer M9

# PLACEMENT
set tap_distance 25
# The ports' regions hold them beside their slices. At a target of 0.68 a
# port fills its region at 55 to 75%, where at 0.80 the placer packs each
# port into part of its region, leaves the rest nearly empty and gives the
# first global route more overflow (run record 20).
set placement_density 0.68
# Timing-driven placement is off, because it repairs the top's 57,000 nets
# virtually at each of its two passes and runs for over an hour. The regions
# of the ports and the stages set where the top's logic stands, and repair
# follows placement.
set placement_timing_driven 0
# The placer's step is damped, because with its default step the top's
# placement can diverge, either in the routability stage (GPL-0305, an
# invalid step length) or late in the run (GPL-0307, which advises a smaller
# max_phi_coef). At 1.03 every region converges (run record 36).
set placement_max_phi_coef 1.03
set legalizer_displacement {500 400}

# SCAN
set scan_domains {clk 0 31 pclk 32 32 tck 33 33}
set scan_chains 34
set longest_chain 512
# A chain of the top spans the die's height, so only runs of 24 registers
# that stand together are ordered by clock arrival, to keep links short.
set scan_order_window 24

# CLOCK TREE
set hold_margin 5
# Hold buffers leave setup slack at SS for the route, because the route and
# each repair round's legalization and reroute lengthen the nets that hold
# repair has buffered. Core-input paths that meet setup after the tree can
# otherwise miss by up to 163 ps after the route stage (run record 28).
set tree_hold_setup_margin 100
set route_hold_setup_margin 40
# The spines of the tree run up the middle of each side strip, through the
# channel rows.
set clock_spine_x 9.95
# Each clock gate is an LVT gate of drive 4, and one with up to 24 registers
# drives them itself. The slot and output registers of a core port sit behind
# gates of 22. With the synthesized RVT gate of drive 1 and a tree behind each,
# a port's output gate is clocked over 100 ps ahead of its region's registers
# and needs 57.5 ps of enable setup at SS (run record 36).
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_gate_direct_sinks 24

# ROUTING
# The global router may take 30 extra iterations, because after eight the
# top's first route still leaves overflow (run record 26).
set route_congestion_iterations 30
# The clock nets lose their double spacing at global route (flow/global_route.tcl).
set route_clock_rules 0
# The top runs two repair rounds after global route, since each takes over
# ten minutes there (run record 24).
set route_repair_rounds 2
# Electrical repair runs in a router session of its own, and its buffers are
# legalized and routed before setup repair. Left unlegalized, some of them
# stand on the slices, and setup repair reads their nets routed from there,
# hundreds of picoseconds worse than the route (run record 36). The first
# route takes the router's resistance-aware layer assignment, since without
# it about a third of the flights' guide length runs below M6, with up to
# 464 ps of slew.
set route_electrical_session 1
set route_options {-resistance_aware}
# Hold is repaired on the route's wires, although each hold buffer reroutes
# the dirty nets through a full router run and the stage takes about two
# hours (run record 26).
# M5 to M7 hold back a twentieth of their tracks. They carry the flights and
# the turns onto the slices' side pins, and no standard cell pin lies on them. With
# about a sixth held back, the strips beside the ports' cells overflow on M5
# and M7, and M6 overflows at the slices' side pins (run record 26).
set route_layer_adjustments {M5 0.05 M6 0.05 M7 0.05}
# The router stops when it is clean or has made 30 iterations.
set route_iterations 30
set signal_layers M2-M7
set clock_layers M4-M7

# FLIGHT REPEATERS
# The repeater that each long net gets in every channel row it crosses
# (flow/repeaters_qm_top.tcl).
set flight_repeater BUFx6f_ASAP7_75t_L
# The share of each channel's repeaters that stand in the side strips' part
# of the row. With half of them there, the global route's overflow falls from
# 30,689 to 4,888 tracks (run record 24).
set flight_strip_share 0.5
# At most this many of a channel side's repeaters stand in the strip, which
# also carries its port's own nets. Without a limit, the west strip's cut
# through slice 2 carries 1,058 nets against about 1,000 tracks after the
# router's derating (run record 24). With 300 a side, its flights fall by
# about 80.
set flight_strip_limit 300
