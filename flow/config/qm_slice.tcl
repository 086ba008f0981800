set design qm_slice

# SYNTHESIS
set rtl_top rtl/qm_slice.v
set clock_period 937.5
set abc_delay_target 800

# FLOORPLAN
# The slice is 110 um wide and its height follows from the area at the
# starting utilization, so that the top's side strips are 19.9 um wide within
# the 150 um of three bump columns. A 120 um slice leaves 14.9 um strips,
# which the ports fill and overflow vertically (run record 22).
set die_width 110.042
set core_margin 0.54
set target_utilization 0.52
set macro_halo 2.0

# Token SRAMs: two mirrored pairs along the north edge and two along the south
# edge, each pair sharing one pin channel.
set token_pair_channel 13.0
set token_edge_gap 5.0
# A routing corridor between each token row and the die edge. The SRAMs block
# M2 to M4, so without it the pin channels of a row are pockets that only
# their open side can reach, and nets between two pockets of one row
# overflow global routing across the SRAM between them.
set token_corridor 4.0

# State SRAMs: two mirrored pairs in the middle band, one at each end, with
# the pipelines between them. The 10 um channels leave the side queues 4 um
# more beside state SRAMs 0 and 3 than 14 um channels do, which their setup
# paths need (run record 21). Centred pairs put the router's markers where
# the channels open.
set state_pair_channel 10.0

# PINS
set horizontal_pin_layer M4
set vertical_pin_layer M5

# POWER GRID
# Straps stand 2.7 um apart, because at 5.4 um a row between two state SRAMs
# is reached by one strap only and drops 0.85% at its far end (run record 11).
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
set supply_pin_layer M5

# PLACEMENT
set tap_distance 25
set placement_density 0.62

# SCAN
set scan_domains {clk 0 15}
set scan_chains 16
set longest_chain 512
# Each chain is ordered by clock arrival in runs of 24 neighbouring registers.
# Ordering whole chains by arrival added 70 mm of wire to the slice.
set scan_order_window 24

# CLOCK TREE
# Leaves of at most 12 sinks within 25 um. With the tree builder's default
# leaves, the routed leaf nets of the input queues reach 95 ps of slew at TT
# where the estimate reads 55 ps at SS (run record 15).
set clock_leaf_sinks 12
set clock_leaf_diameter 25

# The 56 clock gates are grouped by twelve within 50 um, and each is an LVT
# gate of drive 4. With the tree builder's groups of four and the
# synthesized RVT gates, the gates are reached at 142 to 262 ps and their
# registers at 274 to 374 ps at SS (run record 16).
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_gate_group 12
set clock_gate_group_diameter 50
set clock_balance_to_mean 1

# Flat timing of the hierarchy read hold inside a block a few picoseconds
# worse than the block alone, so the block keeps a margin.
set hold_margin 6

# TIMING REPAIR
# The tree and routing stages repair setup with a margin, because the S3
# loop reads about 45 ps worse once extracted than at global route (run
# record 12).
set setup_margin 40

# ROUTING
# The router stops after eight iterations, and the ECO stage's routing takes
# up the markers left. From the eighth on, each iteration takes about six
# minutes on a few tiles alone and removes few markers (run record 16).
set route_iterations 8
set signal_layers M2-M5
set clock_layers M4-M5
# A few edges left congested by the global router, each over by a track, are
# cleared by the detailed router (run record 17).
set route_overflow_limit 60

# Clock nets are repaired again on the global route's wires, to the tree's
# own target of 55 ps at SS. The scan and four-state scripts read this file
# without the kit's settings, so the figures are written out.
set route_clock_slew_target 55

# ECO
# The ECO stage repairs setup and hold on the extracted, routed slice with a
# small margin and leaves the clock tree as routed, apart from its clock edits
# at port registers. Each net that those edits change is held to the clock
# slew target at SS, which covers the limit at TT, and the summary counts the
# clock nets above it.
set eco_threads 12
# The router's first iteration works over the whole slice however few nets
# lose their wires, and the markers then fall in every iteration up to the
# eighth, as in the routing stage.
set eco_route_iterations $route_iterations
set eco_setup_margin 10
set eco_clock_slew_target 60
# A clock edit on a routed net must fit 6 ps under the target, because the
# estimate reads a new branch of a routed clock net short (58.9 ps predicted, 64.4 ps once
# routed, on the feed net of g_queue[4]'s input registers, run record 38).
set eco_clock_slew_guard 6
# The Liberty's slew limit, and the margin below it in percent that the
# ECO's electrical repair aims for.
set slew_limit 320
set eco_slew_margin 5
set eco_slew_buffer BUFx4_ASAP7_75t_L
# Port registers are held 5 ps inside the port-skew bound, and one whose own
# paths have under 50 ps of setup slack at SS keeps its clock.
set eco_port_skew_guard 5
set eco_port_delay_setup 50
# A hold endpoint that repair_timing leaves gets one delay cell if its setup
# slack is at least 100 ps, several times the cell's delay at SS.
set eco_hold_delay_cell HB1xp67_ASAP7_75t_R
set eco_hold_delay_setup 100
# Registers on a leaf net that a port delay buffer cuts are held 8 ps above
# the hold margin, since the leaf net is timed without wires until routed.
set eco_port_clock_hold_guard 8
# The ECO reads hold up to 0.5 ps above sign-off on paths that it leaves
# alone (run record 27), so its hold repair aims 1 ps above the margin.
set eco_hold_guard 1
# The global route of the routing stage's marker nets widens each SRAM by
# this many gcells.
set eco_macro_extension 1
