Runs
====

Each row is a run that decided something, with its record. Timing is at SS for setup and FF for
hold, with ideal clocks until a clock tree is built. Areas are die areas. Slice 3 and later stand on
a floorplan with the token rows 4 um off the north and south edges, in the same outline, until
slice 14, which is 110 um wide, and the tops on it (from top 22).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice 1
     - ``qm_slice``
     - detailed placement
     - +5.0
     - 0
     - +4.4
     - not routed
     - not run
     - 20,322
     - 02_slice_first_place
   * - top 0
     - ``qm_top``
     - detailed placement
     - -811.6
     - -348.7
     - +4.15
     - not routed
     - not run
     - 105,305
     - 03_top_first_place
   * - slice 2
     - ``qm_slice``
     - detailed placement
     - +22.5
     - 0
     - +4.3
     - not routed
     - not run
     - 20,289
     - 06_top_placement_attempts
   * - top 1
     - ``qm_top``
     - detailed placement
     - -505.1
     - -63.9
     - not read
     - not routed
     - not run
     - 106,666
     - 06_top_placement_attempts
   * - top 2
     - ``qm_top``
     - global route (estimate)
     - -366.5 (placed), -615 (routed estimate)
     - -52.5
     - +4.12
     - 23,471
     - not run
     - 106,666
     - 06_top_placement_attempts, 07_top_global_route

   * - top 4
     - ``qm_top``
     - detailed placement
     - -241.1
     - -0.41
     - +4.53
     - not routed
     - not run
     - 112,759
     - 08_top_wider_strips
   * - top 5
     - ``qm_top``
     - detailed placement
     - -216.4
     - -0.37
     - +4.68
     - not routed
     - not run
     - 112,759
     - 08_top_wider_strips
   * - top 6
     - ``qm_top``
     - detailed placement
     - -126.0
     - -0.37
     - not read
     - not routed
     - not run
     - 112,759
     - 10_top_long_paths
   * - top 7
     - ``qm_top``
     - detailed placement
     - -290.8
     - -5.51
     - not read
     - not routed
     - not run
     - 112,759
     - 10_top_long_paths
   * - top 8
     - ``qm_top``
     - detailed placement
     - -424.9
     - -5.65
     - not read
     - not routed
     - not run
     - 112,759
     - 10_top_long_paths
   * - top 9
     - ``qm_top``
     - detailed placement
     - -312.0
     - -13.46
     - +4.48
     - not routed
     - not run
     - 112,759
     - 10_top_long_paths
   * - slice 3
     - ``qm_slice``
     - global route (clock tree built)
     - +0.3
     - 0
     - +4.25
     - 0
     - not run
     - 20,289
     - 09_slice_clock_tree_and_global_route
   * - top 10
     - ``qm_top``
     - clock tree (global route stopped)
     - -615.2
     - -241.50
     - +5.00
     - not reached
     - not run
     - 112,759
     - 11_first_full_pass
   * - slice 4
     - ``qm_slice``
     - GDS, full sign-off
     - -40.3
     - -2.18
     - -0.28
     - 0
     - 609 router, 36 DRC markers
     - 20,289
     - 11_first_full_pass
   * - top 11
     - ``qm_top``
     - detailed placement
     - -136.3
     - -5.67
     - not read
     - not routed
     - not run
     - 112,759
     - 12_second_pass
   * - top 12
     - ``qm_top``
     - clock tree (stopped in its repair)
     - -91.0 (placed)
     - -7.87 (placed)
     - not read
     - not routed
     - not run
     - 112,759
     - 12_second_pass
   * - slice 5
     - ``qm_slice``
     - GDS, full sign-off
     - -45.5
     - -0.43
     - -0.01
     - 0
     - 17 router, 4 DRC markers
     - 20,289
     - 12_second_pass
   * - top 13
     - ``qm_top``
     - clock tree; global route stopped
     - -64.7 (placed), -377.4 (tree)
     - -7.29 (placed), -343 (tree)
     - -286.2
     - 382,113 (probe, five extra iterations)
     - not run
     - 112,759
     - 12_second_pass
   * - top 14
     - ``qm_top``
     - clock tree; global route as a probe
     - -420 (global route), -776.6 (tree, placement estimate)
     - -107.8 (global route)
     - -67.7
     - 16,409 (probe, five extra iterations)
     - not run
     - 114,130
     - 14_top_on_the_new_floorplan
   * - slice 6
     - ``qm_slice``
     - GDS, full sign-off
     - -50.8
     - -2.82
     - met
     - 0
     - 2 router markers, 0 DRC markers
     - 20,289
     - 15_slice_pins_and_clock_slew
   * - slice 7
     - ``qm_slice``
     - detailed route; the ECO stage stopped on DRT-1231
     - -13.7 (extracted, before the ECO)
     - not read
     - -6.4 (extracted, before the ECO)
     - 0
     - 98 router markers before the ECO, 688 after its second iteration
     - 20,289
     - 16_slice_replan
   * - slice 8
     - ``qm_slice``
     - global route, stopped in its repair rounds
     - +42.7 (tree, placement estimate)
     - 0
     - +5.9
     - 33
     - not run
     - 20,289
     - 17_bit_sliced_pins_and_stages
   * - slice 9
     - ``qm_slice``
     - global route (first pass)
     - +40.8 (tree, placement estimate)
     - 0
     - +5.8
     - 18
     - not run
     - 20,289
     - 17_bit_sliced_pins_and_stages
   * - top 15
     - ``qm_top``
     - clock tree; global route not finished
     - -397.5 (placed), -491.7 (tree, placement estimate)
     - -103.2 (placed), -218.5 (tree)
     - -121.4
     - not reached
     - not run
     - 114,130
     - 17_bit_sliced_pins_and_stages
   * - top 15 (probe)
     - ``qm_top``
     - global route with two extra iterations, from the tree stage's database
     - -1,187.3 (global route estimate)
     - -1,364.9
     - -522.8
     - 1,635,518
     - not run
     - 114,130
     - 18_top_congestion_and_clock_balance
   * - top 16
     - ``qm_top``
     - clock tree; global route stopped after 47 extra iterations
     - -399.7 (placed), -413.1 (tree)
     - -18.8 (placed), -31.4 (tree)
     - -60.6
     - not reached
     - not run
     - 114,130
     - 18_top_congestion_and_clock_balance
   * - top 17
     - ``qm_top``
     - clock tree; global route stopped after 54 extra iterations
     - -339.0 (placed), -424.8 (tree)
     - -171.0 (placed), -285.5 (tree)
     - -14.1
     - not reached
     - not run
     - 114,130
     - 18_top_congestion_and_clock_balance
   * - slice 10
     - ``qm_slice``
     - GDS and ``signoff run`` (SIGNOFF FAIL), finished without its ECO
     - -10.4 (sign-off)
     - -0.017
     - -22.2
     - 10 congested edges
     - 1,000 router markers, 53 DRC, 111 LVS shorts
     - 20,289
     - 18_top_congestion_and_clock_balance
   * - top 18
     - ``qm_top``
     - clock tree; first global route (probe)
     - -226.6 (placed), -459.4 (tree)
     - -0.58 (placed), -6.4 (tree)
     - -28.0
     - 881,217 (first route)
     - not run
     - 114,130
     - 19_full_edge_pins
   * - top 19
     - ``qm_top``
     - clock tree
     - -17.6 (placed), -96.7 (tree)
     - -0.047 (placed), -3.0 (tree)
     - -132.7
     - not routed
     - not run
     - 114,130
     - 19_full_edge_pins
   * - slice 11
     - ``qm_slice``
     - GDS and ``signoff run`` (SIGNOFF FAIL), finished without its ECO
     - -295.9 (sign-off)
     - -15.2
     - -73.2
     - 14 congested edges
     - 294 router markers, 14 DRC, 45 LVS shorts
     - 20,289
     - 19_full_edge_pins
   * - slice 11 with its ECO
     - ``qm_slice``
     - ECO, GDS and ``signoff run`` (SIGNOFF OPEN)
     - -140.0 (sign-off)
     - -3.9
     - -34.7 (-64.9 at SS)
     - 14 congested edges
     - 176 router markers, 20 DRC, 23 LVS shorts
     - 20,289
     - 20_flight_repeaters
   * - slice 12
     - ``qm_slice``
     - global route
     - -80.6
     - -0.68
     - -21.0
     - 9 congested edges
     - not run
     - 20,289
     - 21_slice_state_band
   * - slice 13
     - ``qm_slice``
     - global route
     - +17.3
     - 0
     - +6.0
     - 1 congested edge
     - not run
     - 20,289
     - 21_slice_state_band
   * - top 20
     - ``qm_top``
     - global route, without repair rounds
     - -117.8 (tree)
     - -13.2 (tree)
     - -28.5
     - 69,493
     - not run
     - 114,130
     - 20_flight_repeaters
   * - slice 13 with its ECO
     - ``qm_slice``
     - ECO, GDS and ``signoff run`` (SIGNOFF FAIL: equivalence)
     - +0.75 (sign-off)
     - 0
     - +5.2
     - 1 congested edge
     - 22 router markers, 0 DRC, 3 LVS shorts
     - 20,289
     - 22_narrow_slices
   * - slice 14
     - ``qm_slice``
     - GDS and sign-off, with its ECO
     - -1.9
     - -0.002
     - -2.3 (SS)
     - 1 congested edge
     - 12 router markers, 0 DRC, 1 LVS short
     - 20,323
     - 24_slice14_signoff_and_flight_nets
   * - top 22
     - ``qm_top``
     - detailed placement
     - -363.8
     - -174.4
     - not read
     - not routed
     - not run
     - 123,070
     - 22_narrow_slices
   * - top 23
     - ``qm_top``
     - global route, without repair rounds
     - -80.9 (tree), -168.2 (route)
     - -3.9 (tree), -17.3 (route)
     - -28.2 (tree), -81.5 (route)
     - 35,346
     - not run
     - 123,395
     - 22_narrow_slices
   * - top 24
     - ``qm_top``
     - global route, without repair rounds
     - -86.2 (tree), -229.9 (route)
     - -2.1 (tree), -21.2 (route)
     - -111.9 (tree), -136.6 (route)
     - 29,681
     - not run
     - 123,395
     - 22_narrow_slices
   * - top 25
     - ``qm_top``
     - global route, its repair round stopped
     - -4.7 (placement), -89.3 (tree)
     - -3.9 (tree)
     - -100.9 (tree)
     - 31,026
     - not run
     - 123,395
     - 24_slice14_signoff_and_flight_nets
   * - top 26
     - ``qm_top``
     - global route, without repair rounds
     - -92.4 (tree), -301.8 (route)
     - -4.0 (tree), -61.9 (route)
     - -115.7 (tree), -86.2 (route)
     - 33,415
     - not run
     - 123,395
     - 24_slice14_signoff_and_flight_nets
   * - top 27
     - ``qm_top``
     - global route, without repair rounds
     - -73.8 (tree), -384.9 (route)
     - -3.0 (tree), -27.8 (route)
     - -112.0 (tree), -115.1 (route)
     - 30,689
     - not run
     - 123,395
     - 24_slice14_signoff_and_flight_nets
   * - top 28
     - ``qm_top``
     - global route, without repair rounds
     - -62.6 (tree), -101.3 (route)
     - -0.56 (tree), -8.4 (route)
     - -17.9 (tree), -101.8 (route)
     - 4,888
     - not run
     - 123,395
     - 24_slice14_signoff_and_flight_nets
   * - top 29
     - ``qm_top``
     - global route, without repair rounds
     - -66.2 (tree), -110.8 (route)
     - -0.38 (tree), -11.6 (route)
     - -31.3 (tree), -92.6 (route)
     - 4,258
     - not run
     - 123,395
     - 24_slice14_signoff_and_flight_nets
   * - slice 14 with its second ECO
     - ``qm_slice``
     - GDS and sign-off, with a second ECO (SIGNOFF OPEN: routing, LVS)
     - +5.2
     - 0
     - +0.2 (FF)
     - 1 congested edge
     - 22 router markers, 0 DRC, 6 LVS shorts
     - 20,323
     - 25_slice14_second_eco
   * - top 31
     - ``qm_top``
     - global route, stopped in its first hold repair
     - -30.5 (tree), -107.3 (route), +0.2 (first setup repair)
     - -0.27 (tree)
     - -80.6 (tree), -65.5 (route)
     - 3,880
     - not run
     - 123,395
     - 26_top_route_without_overflow
   * - top 32
     - ``qm_top``
     - global route, stopped in its first hold repair
     - -317.6 (route), -200.9 (first setup repair)
     - not read
     - -107.6 (route)
     - 0
     - not run
     - 123,395
     - 26_top_route_without_overflow
   * - top 33
     - ``qm_top``
     - global route with two repair rounds
     - -31.0 (tree), -127.5 (route)
     - -0.08 (tree), -6.3 (route)
     - -81.1 (tree), -1.4 (route)
     - 4 edges
     - not run
     - 123,395
     - 26_top_route_without_overflow
   * - top 35
     - ``qm_top``
     - detailed route, stopped in its second iteration
     - not read
     - not read
     - not read
     - 4 edges (top 33's route)
     - 119,698 after the first iteration, 67,473 at 70% of the second
     - 123,395
     - 28_top_core_input_paths
   * - top 36
     - ``qm_top``
     - global route with two repair rounds
     - -31.0 (tree), -128.3 (route)
     - -0.08 (tree), -1.5 (route)
     - -83.9 (tree), -114.1 (route)
     - 1 edge
     - not run
     - 123,395
     - 28_top_core_input_paths
   * - top 37
     - ``qm_top``
     - clock tree (route stage stopped)
     - -59.4 (placed), -87.3 (tree)
     - -2.07 (placed), -4.02 (tree)
     - -12.6 (tree)
     - not routed
     - not run
     - 123,395
     - 30_top_on_the_changed_core_port
   * - top 38
     - ``qm_top``
     - first global route (the run ended with the session in its first repair round)
     - +0.7 (placed), -58.0 (tree)
     - 0 (placed), -0.18 (tree)
     - -10.5 (placed), -17.7 (tree)
     - 0 (first route)
     - not run
     - 123,395
     - 30_top_on_the_changed_core_port
   * - top 39
     - ``qm_top``
     - global route with two repair rounds
     - -3.5 (placed), -54.2 (tree), -62.0 (route)
     - -0.01 (placed), -0.14 (tree), -0.55 (route)
     - -19.2 (tree), -14.0 (route)
     - 0
     - not run
     - 123,395
     - 33_top39_route
   * - top 40
     - ``qm_top``
     - clock tree (route stage running)
     - -2.2 (placed), -56.4 (tree)
     - -0.002 (placed), -0.15 (tree)
     - +0.8 (tree)
     - not read
     - not run
     - 123,395
     - 34_top40_flight_nets
   * - slice 14 with its third ECO
     - ``qm_slice``
     - GDS and sign-off, with a third ECO (SIGNOFF OPEN: routing, LVS)
     - +5.4
     - 0
     - +2.8 (FF)
     - 1 congested edge
     - 4 router markers, 0 DRC, 1 LVS short
     - 20,323
     - 27_slice14_third_eco
   * - slice 14 with its fourth ECO
     - ``qm_slice``
     - GDS and sign-off, with a fourth ECO (SIGNOFF FAIL: slack, electrical; open: routing)
     - -15.0
     - -0.036
     - +5.6 (FF)
     - 1 congested edge
     - 1 router marker, 0 DRC, 0 LVS shorts
     - 20,323
     - 31_slice14_fourth_eco
   * - slice 14 with its fifth ECO
     - ``qm_slice``
     - GDS and sign-off, with a fifth ECO (SIGNOFF PASS)
     - +5.6
     - 0
     - +6.5 (FF)
     - 1 congested edge
     - 0 router markers, 0 DRC, 0 LVS shorts
     - 20,323
     - 32_slice14_fifth_eco
   * - top 41
     - ``qm_top``
     - route stage, first repair round (on slice 15's global-route views)
     - -154.6 after the tree; -369.4 after the first setup repair at global route
     - -2.55; -15.9
     - -21.9 after the tree
     - 0 after the first global route
     - not run
     - 123,557
     - 35_slice15_and_top41
   * - top 42
     - ``qm_top``
     - tree only, from top 41's placement (on slice 15's routed views)
     - -158.5
     - -2.64
     - -11.5
     - not routed
     - not run
     - 123,557
     - 35_slice15_and_top41
   * - slice 15 with one ECO round
     - ``qm_slice``
     - GDS and sign-off (SIGNOFF FAIL: slack, clocks, record)
     - -175.4
     - -0.355
     - +3.3 (FF)
     - 0 congested edges
     - 0 router violations, 0 DRC, 0 LVS shorts
     - 20,352
     - 35_slice15_and_top41
   * - slice 15 with two ECO rounds
     - ``qm_slice``
     - GDS and sign-off (SIGNOFF FAIL: slack, clocks)
     - -50.4
     - -0.202
     - +6.6 (FF)
     - 0 congested edges
     - 0 router violations, 0 DRC, 0 LVS shorts
     - 20,352
     - 35_slice15_and_top41
   * - slice 16 with two ECO rounds
     - ``qm_slice``
     - GDS and sign-off (SIGNOFF FAIL: slack; clocks open)
     - -12.5
     - -0.099
     - -0.5 (FF)
     - 0 congested edges
     - 0 router violations, 0 DRC, 0 LVS shorts
     - 20,352
     - 36_slice16_and_tops43_44
   * - slice 16 with three ECO rounds
     - ``qm_slice``
     - GDS and sign-off (SIGNOFF OPEN: slack, clocks)
     - -8.7
     - -0.027
     - +4.8 (FF)
     - 0 congested edges
     - 0 router violations, 0 DRC, 0 LVS shorts
     - 20,352
     - 36_slice16_and_tops43_44
   * - slice 16 with four ECO rounds
     - ``qm_slice``
     - GDS and sign-off (setup and hold met; clocks open: port skew at SS, 4 registers)
     - +7.5
     - 0
     - +6.0 (FF)
     - 0 congested edges
     - 0 router violations, 0 DRC, 0 LVS shorts
     - 20,352
     - 36_slice16_and_tops43_44
   * - top 43
     - ``qm_top``
     - tree, and the route stage's first round (stopped), from top 41's placement on slice 15's final views
     - -119.9
     - -1.89
     - -20.0
     - no overflow at the first global route
     - not run
     - 123,557
     - 36_slice16_and_tops43_44
   * - top 44
     - ``qm_top``
     - route stage's first round (stopped in hold repair), on slice 16's views after two ECO rounds
     - -20.9 after the tree; -132.0 at the first route; -745.8 after the first setup repair
     - -0.138 after the tree
     - +2.7 after the tree
     - no overflow at the first global route (2,055,770 um)
     - not run
     - 123,557
     - 36_slice16_and_tops43_44
   * - slice 16 with five ECO rounds
     - ``qm_slice``
     - GDS and sign-off (setup and hold met; clocks open: port skew at SS, 1 register, 0.5 ps over)
     - +14.8
     - 0
     - +4.6 (FF)
     - 0 congested edges
     - 0 router violations, 0 DRC, 0 LVS shorts
     - 20,352
     - 37_slice16_rounds5_to_7_and_top45
   * - slice 16 with six ECO rounds
     - ``qm_slice``
     - GDS and sign-off (SIGNOFF FAIL: hold at FF on 3 endpoints; clock slew at TT on 2 pins; port skew met)
     - +17.2
     - 0
     - -1.5 (FF)
     - 0 congested edges
     - 1 router marker (a clock net against VSS on M2); sign-off's routing, DRC and LVS pass
     - 20,352
     - 37_slice16_rounds5_to_7_and_top45
   * - slice 16 with seven ECO rounds
     - ``qm_slice``
     - GDS and sign-off (setup, hold and port skew met; clocks open: clock slew at TT on 2 pins)
     - +17.2
     - 0
     - +6.9 (FF)
     - 0 congested edges
     - 1 router marker (a clock net against VSS on M2); sign-off's routing, DRC and LVS pass
     - 20,352
     - 37_slice16_rounds5_to_7_and_top45
   * - top 45
     - ``qm_top``
     - route stage, on slice 16's views after four ECO rounds
     - -3.1 after placement; -12.7 after the tree; -34.8 at the first route; -12.7 at the route stage's end
     - -0.058 after the tree; -0.046 at the route stage's end
     - +5.0 at the route stage's end
     - no overflow (2,032,921 um at the first route); 129 pins over the slew limit at the end
     - not run
     - 123,557
     - 37_slice16_rounds5_to_7_and_top45
   * - slice 17, route stage and detailed route
     - ``qm_slice``
     - detailed route
     - -45.0 (route stage's estimate)
     - -0.669
     - +4.9 (FF)
     - 0 congested edges
     - 8 router markers, among them a clock net shorted to an SRAM's VSS pin
     - 20,352
     - 38_slice17_eco_clock_slew
   * - slice 17 with one ECO round
     - ``qm_slice``
     - ECO round 1 (routed database only)
     - -26.6
     - -0.229
     - -1.8 (FF)
     - 0 congested edges
     - 1 router marker (a clock net against VSS on M2)
     - 20,352
     - 38_slice17_eco_clock_slew
   * - slice 17 with two ECO rounds
     - ``qm_slice``
     - GDS and sign-off (SIGNOFF PASS)
     - +19.9
     - 0
     - +6.1 (FF)
     - 0 congested edges
     - 1 router marker (a clock net against VSS on M2); sign-off's routing, DRC and LVS pass
     - 20,352
     - 38_slice17_eco_clock_slew
   * - slice 17 rebuild on e023c4f
     - ``qm_slice``
     - GDS and sign-off from slice 17's detailed route (SIGNOFF FAIL: port skew at SS, 53.9 ps on 4
       early registers)
     - +20.1
     - 0
     - +5.8 (FF)
     - 0 congested edges
     - 1 router marker (a clock net against VSS on M2); sign-off's routing, DRC and LVS pass
     - 20,352
     - 38_slice17_eco_clock_slew
   * - slice 17 rebuild on ca7554e
     - ``qm_slice``
     - GDS and sign-off from slice 17's detailed route (SIGNOFF PASS)
     - +15.3
     - 0
     - +6.2 (FF)
     - 0 congested edges
     - 1 router marker (a clock net against VSS on M2); sign-off's routing, DRC and LVS pass
     - 20,352
     - 38_slice17_eco_clock_slew

Records without a row: 01_first_synthesis (cell counts), 04_bench_and_models and
05_verification_after_reset_change (testbench, mutants, coverage, Murphi models, BIST fault test),
13_top_congestion (the congestion of top 13 by group and cut), 23_mutants (the surviving mutants of
both levels and the BIST DONE checks), 29_core_port_pin_paths (the core port's pin paths in the
synthesized top, and the verification of the changed port).

``signoff.csv`` holds the main figures of the last full ``signoff run`` of each level and is written
by ``signoff run --record``; the command's ``record`` check compares later runs with it.
