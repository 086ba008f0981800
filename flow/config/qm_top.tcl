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
# height then sets the aspect just under 5.5:1. A core port's own wiring
# beside a 120 um slice overflowed 14.9 um strips vertically (top 20).
set edge_strip 19.9
set slice_channel 10.0
set north_strip 54.0
set core_margin 0.54
set target_utilization 0.52
# A 2 um keep-out left the side strips 7.5 um wide, too narrow for the core
# ports beside each slice, and the ports spilled into the north strip.
set macro_halo 1.0

# PINS
set horizontal_pin_layer M4
set vertical_pin_layer M5

# POWER GRID
set bump_pitch 50.0
set supply_pin_layer M9

# PLACEMENT
set tap_distance 25
# The ports' regions hold them beside their slices. At a target of 0.80 the
# placer packed each port into about 120 um of its 169 um region at 70 to 80%
# and left the rest nearly empty (top 19); at 0.68 a port fills its region at
# 55 to 75%, and the first global route after placement fell from 63,768 to
# 59,497 tracks of overflow, M3 from 14,279 to 9,401 (run record 20).
set placement_density 0.68
# Timing-driven placement repaired the top's 57,000 nets virtually at each of
# its two passes and ran for over an hour. The regions of the ports and the
# stages set where the top's logic stands, and repair follows placement.
set placement_timing_driven 0
# With the placer's default step, the netlist of 3bda6c7 diverged twice: once
# in the routability stage (GPL-0305, an invalid step length), and once, with
# routability checked from an overflow of 0.2, at an overflow of 0.16 (GPL-0307,
# which advises a smaller max_phi_coef). At 1.03 every region converged, and
# the placer's last HPWL figure was 1.146e6 against top 41's 1.621e6 (probes,
# run record 36).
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
# Hold buffers leave setup slack at SS for the route. Top 33's core-input paths
# all had positive setup after the tree, yet 458 of them missed by up to 163 ps
# after the route stage: its first route read -150 ps before any repair
# (-30.8 ps after the tree), and each repair round's hold buffers took setup
# slack to zero on nets that its reroute and legalization then lengthened
# (-23.3 ps to -80.1 ps in the first round). Top 36 ran with these margins and
# lost as much in its first round (-14.6 ps to -85.6 ps), so the loss lies in
# the round's legalization or reroute (run record 28).
set tree_hold_setup_margin 100
set route_hold_setup_margin 40
# The spines of the tree run up the middle of each side strip, through the
# channel rows.
set clock_spine_x 9.95
# Each clock gate is an LVT gate of drive 4, and one with up to 24 registers
# drives them itself. The slot and output registers of a core port sit behind
# gates of 22. With the synthesized RVT gate of drive 1 and a tree behind each,
# port 7's output gate was clocked 124 ps ahead of its region's registers and
# needed 57.5 ps of enable setup at SS (top 43).
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_gate_direct_sinks 24

# ROUTING
# The global router's extra iterations took 3.5 minutes each on top 15 and
# had not cleared its overflow after 13, when it was 35,000 tracks or more.
# Top 32's first route left 485 after eight.
set route_congestion_iterations 30
# The clock nets lose their double spacing at global route (flow/global_route.tcl).
set route_clock_rules 0
# The top's first repair round after global route had not finished its
# setup repair after 20 minutes (top 20), on a scan enable that electrical
# repair had chained through 60 buffers, and top 25's had not finished its
# electrical repair after 45 minutes, with 31,026 tracks of overflow. On top
# 29's route (4,258), electrical repair took 4 minutes (7,609 slew
# violations to 1, 574 again once rerouted) and setup repair 7.5 minutes
# (-90.9 ps to -24.7 ps on the rerouted wires).
set route_repair_rounds 2
# Top 44's first route read -132.0 ps; its electrical repair then put 388
# buffers on 276 nets (204 of them lanes that a slice pin drives to 19
# loads, 66 flight nets), and setup repair, on those buffers unlegalized, some
# of them on the slices, and their nets routed from there, started from
# -919.7 ps on slice 2's req_valid[4] (+71.6 ps on the first route). The
# electrical repair here runs in a router session of its own, legalized and
# routed before setup repair. A third of the flights' guide length ran below
# M6 on that route, and their wires up to 464 ps of slew; the first route
# takes the router's resistance-aware layer assignment.
set route_electrical_session 1
set route_options {-resistance_aware}
# Hold is repaired on the route's wires, although each hold buffer reroutes
# the dirty nets through a full router run: top 33's route stage took about
# two hours and left hold at -1.4 ps.
# M5 to M7 hold back a twentieth of their tracks. They carry the flights and
# the turns onto the slices' side pins, and no standard cell pin lies on them. With
# about a sixth held back, top 31's strips beside the ports' cells overflowed on M5
# and M7 by 3 to 5% (2,898 tracks) and M6 at the slices' side pins by 765.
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
# of the row. With half of them there, the global route's overflow fell from
# 30,689 to 4,888 tracks, most of what is left on the strips' vertical layers
# beside slices 1 and 2 (top 28).
set flight_strip_share 0.5
# At most this many of a channel side's repeaters stand in the strip. In top
# 29, 451 and 385 did so in the channel rows above and below slice 2, and the
# west strip's cut through slice 2 carried 1,058 nets on M3, M5 and M7: 265
# flights, 673 of port 2's own (its cells, 336 of its repair buffers' nets
# and its clock) and 16 of the slice's, against about 1,000 tracks after the
# router's derating. The cut through slice 3, with 65 flights, carried 803.
# With 300 a side, those flights fall by about 80.
set flight_strip_limit 300
