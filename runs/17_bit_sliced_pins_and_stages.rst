Bit-sliced pins and channel stages
==================================

Top 15 and slice 8 are the first builds with the register stages on the long flights (see the plan,
Pop latency) and with bit-sliced pins at both levels (see the plan, Pins). They were run on the
commits up to dd5331e and its two follow-ups on the legalizer (run table), from a clean synthesis of
both levels. The top stands on the abstract and timing views of slice 8 after its clock tree, since
slice 8 was not routed. Timing is at SS for setup and FF for hold.

Slice 8
-------

Slice 8 is slice 7's flow (the tree with smaller leaves, LVT clock gates and the free registers
brought to the gated mean, and clock and setup repair on the global route's wires) with the side
pins bit-sliced. Each side pin takes its own M4 track, spread evenly over the band between the token
rows' keep-outs:

.. code-block:: text

    west pins: 397 on 1501 tracks from 48.344 to 120.352 um
    east pins: 397 on 1501 tracks from 48.344 to 120.352 um

Placement and the tree were sound, and the tree's insertion delay fell from 336 ps (slice 6) to
272 ps at SS, which the top's tree uses:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Utilization
   * - detailed placement
     - +39.6
     - not read
     - 54%
   * - clock tree
     - +42.7
     - +5.9
     - 55%

Global routing did not converge. It left 33 edges over by one track each after 30 extra
iterations:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              397313        152050           38.27%             1 /  0 / 5
    M3              491733        286975           58.36%             0 /  1 / 1
    M4              389998        133439           34.22%             1 /  0 / 23
    M5              356398        129306           36.28%             1 /  1 / 4
    Total          1635442        701770           42.91%             3 /  2 / 33

The congested edges are horizontal and lie in a column from x = 43 to 54 um, just above
(y = 103 to 118 um) and below (y = 67 um) state SRAM 1, and under the north pins at that column.
State SRAMs 0 and 1 stand at y = 67.7 to 101.3 um and block both horizontal layers of the slice
(M2 and M4). The bit-sliced order puts the narrow fields of all four cores (valid, op, channel,
slot) in the middle of the band, at y = 77 to 91 um, level with those SRAMs, and the allocator
and pipeline 0 that read them stand beyond them, so their horizontal wiring detours above and
below the SRAMs. Slice 7, whose pins were grouped by core, routed globally without overflow.

The stage keeps the route where edges stay congested and fails above the level's limit (60 edges
for the slice). With congestion present, the first repair round's incremental global route had
not finished after 45 minutes, and the run was stopped there. Slice 8 has no routed database.

Slice 9
-------

Slice 9 moves the narrow fields to the north end of the band (y = 106 to 120 um), above the state
SRAMs' keep-outs, with the token bits from bit 0 at the south end, and is otherwise slice 8. The
global route left 18 edges over and 4 congested, none beside the state SRAMs (two under the north
pins, as in slice 8), and the wire fell by 9%:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              397309        141039           35.50%             1 /  0 / 1
    M4              389998        117653           30.17%             1 /  0 / 15
    M5              356398        113306           31.79%             1 /  0 / 2
    Total          1635438        637991           39.01%             3 /  0 / 18
    [INFO GRT-0018] Total wirelength: 437629 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 7 (pins by core)
     - Slice 8 (narrow fields in the middle)
     - Slice 9 (narrow fields to the north)
   * - global-route overflow
     - 0
     - 33
     - 18
   * - wire length (um)
     - 427,510
     - 482,120
     - 437,629

The repair rounds of slice 9's global-route stage were stopped after 15 minutes to free the machine
for the continuous-integration run, so slice 9 has no routed database either. The top's core pins now follow slice 9's order, which top 15
did not have.

Top 15
------

Top 15 places the staged RTL (55,392 cells synthesized, 752 stage registers) on the outline of top 14
(149.84 um by 761.67 um). Each core's 161 pins are placed in the bit-sliced order over the height of
the slice's side pins and 20 um beyond. Synthesis first merged a wake stage's valid register with the
wake store's own take register and named the stage registers after the port wires they drive, so
the stage outputs are now kept until the registers are named. The stages are held in boxes of the
channel rows through global placement:

.. code-block:: text

    region core_port1: 5908 instances, 1093 um2 in 0.5 179.6 13.9 348.6 (48%)
    region stage_1_west: 148 instances, 54 um2 in 15.9 349.6 29.3 357.6 (50%)
    region stage_2_west: 102 instances, 37 um2 in 15.9 528.6 25.2 536.6 (50%)
    region stage_0_west: 74 instances, 27 um2 in 15.9 170.6 22.6 178.6 (50%)
    region stage_1_middle: 84 instances, 30 um2 in 71.1 349.6 78.7 357.6 (50%)

Three changes to the flow followed from this run:

- Timing-driven global placement repaired the top's 57,000 nets virtually in each of its two
  passes, and the first pass had not ended after 60 minutes (a loaded machine). The top now places
  without timing-driven passes, in 7 minutes.
- Without them, repair inserted 16,271 buffers (8,814 in top 14), and legalization found no room
  for 105 cells within 100 rows in the strips beside slices 1 and 2, which every bus passes. The top
  lets cells move 400 rows in legalization.
- The first tree of top 15 stood on slice views taken from the placed slice, whose unbuffered clock
  gave an insertion delay near 900 ps, and every region took about 60 delay buffers. The views of
  slice 8 after its tree (272 ps) replaced them.

After placement and setup repair, with ideal clocks, the placement estimate read:

.. code-block:: text

    worst slack max -397.47
    tns max -103215.54
    -397.5 g_lane_stage[3].data[71]$_DFF_P_ -> g_port[1].u_port.head_onehot[13]$_SDFFE_PN0P_

The worst path leaves the stage of slice 3's west lane, in the channel row between slices 1 and 2,
and crosses 800 ps of wire at the placement estimate's M2 and M3 resistance before nine levels of the
port's head and slot logic. The placement estimate takes every wire at about 2.5 times M7's
resistance, so the figure is judged at global route (below).

The designed tree with the clock gates moved up their regions' trees balanced every region and
slice within 8 ps of a target of 677.5 ps (top 14: 763.8 ps), with 16 to 21 delay buffers per port
root (top 14: 20 to 24):

.. code-block:: text

    clock gates moved up their region's tree: 162
    balance pass 1: target 605.8 ps; north 417.1 core_port0 389.7 core_port1 313.6 ... u_slice3 605.8
    balance pass 5: target 677.5 ps; north 675.3 core_port0 669.1 ... u_slice3 677.5

Slice 3's clock pin is reached at 334 ps, at the top of the west spine, and its tree adds 272 ps, so
slice 3 sets the target.

After the tree and its repair, at the placement estimate:

.. code-block:: text

    worst slack max -491.71
    tns max -218505.55
    worst slack min -121.35
    tns min -88480.59
    [INFO RSZ-0046] Found 4458 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4310 hold buffers.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
   * - -491.7
     - slice 3's west lane stage (between slices 1 and 2) to the clock gates of port 0's output and
       slots
   * - -57.9 (hold)
     - slice 0's east lane stage (between slices 0 and 1) to port 6's slot data

The setup paths are the same flight as after placement: the lane stage of slice 3 stands between
slices 1 and 2, 180 to 350 um from port 0, and the port's slot, head and gate logic follows the
flight. The lane stages of slices 0 and 3 therefore move to the channel rows beside the ports they
serve (between slices 2 and 3, and between slices 0 and 1), where the flight with logic is at most
about 180 um and the flight into the stage is register to register. That change is committed but
not yet run. Hold was not met after the tree; the hold repair left misses of up to 121 ps, which
were not read further.

Not reached in this session: the global route of top 15 through the flow's stage, and with it the
gate of zero overflow and setup within 5%; detailed routing of either level; GDS and ``signoff
run`` of either level.

The picture `qm_top_placed.png` is top 15 after its tree, drawn by `flow/picture.tcl`.
