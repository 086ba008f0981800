Repeaters in the channel rows, and the top's first routes after them
=====================================================================

This record covers the top's long nets after placement, probe builds on top 19's placement, and
top 20. Timing is at SS for setup and FF for hold; figures before the tree have ideal clocks. Each
build names the commit whose scripts made it.

Where the strips' tracks went
-----------------------------

Run record 19 put the top's bound on the strips' M3 at the cuts through slices 1 and 2, and named
the ports' own logic and "repair nets" as the nets on those edges. A count of the nets that cross a
horizontal cut, by where their pins lie, shows where the repair nets came from (probe scripts, not
part of the flow, on top 19's databases of 350e724):

.. list-table:: Nets crossing the cut through slice 1 (y = 264 um)
   :header-rows: 1

   * - Database
     - West strip only
     - East strip only
     - Strip and elsewhere
   * - after global placement and scan stitching
     - 665
     - 671
     - 738
   * - after detailed placement
     - 1,463
     - 1,250
     - 345
   * - after the tree
     - 1,788
     - 1,615
     - 361

Electrical repair at detailed placement inserted 16,837 buffers in 3,584 nets. It estimates every
wire with the kit's mean signal layer (32 ohm/um), so the buses and lanes, 300 to 700 um long, took
a repeater every 20 to 50 um. Every one of them stood in a side strip, the only rows beside the
slices: 9,516 wire repeaters and 6,368 slew buffers in the strips against 880 elsewhere.
The nets that had crossed the cut between a strip and the slice half, free to run over the slices
on M7, became chains of strip-only nets, and their repeaters pushed the ports' own cells along the
strips (the ports' synthesized nets at the cut rose from 301 to 718). About 790 vertical tracks of
the strip are free at that cut.

Repeaters in the channel rows
-----------------------------

The plan gives the buses their repeaters in the channel rows. The detailed placement stage now
places them there before electrical repair (``flow/repeaters_qm_top.tcl``). Every net with one
driver, at most 64 loads and pins spread over more than 0.9 slice heights gets one ``BUFx6f`` in
each channel row that it crosses. Seen from the driver, the repeater in the farthest channel
drives the pins beyond it and each nearer one the pins up to the next channel and the next
repeater. A channel and side hold 690 to 910 of them. On top 19's placement:

.. code-block:: text

    flight repeaters: 4782 on 2313 nets
    repair_design: Inserted 12955 buffers in 3243 nets (was 16837 in 3584)

Electrical repair still adds about 13,000 buffers, nearly all inside the ports: the slot select
registers (5,439), the head's one-hot select (1,273) and the inverters beside them drive 64 token
bits each along a port's height. The long nets take no repeater of repair any more.

The first global route compares the placements on one measure: no extra iterations, nets above 200
pins left out, no pin access (probe scripts, commits as named):

.. list-table:: First global route after detailed placement (overflow in tracks)
   :header-rows: 1

   * - Layer
     - Top 19
     - Lattice
     - Ranked
     - Ranked, density 0.68
   * - M2
     - 221
     - 7,228
     - 6,628
     - 7,387
   * - M3
     - 260,925
     - 29,661
     - 14,279
     - 9,401
   * - M4
     - 2,010
     - 10,116
     - 9,388
     - 9,295
   * - M5
     - 95,460
     - 11,980
     - 8,210
     - 6,917
   * - M6
     - 4,686
     - 16,375
     - 12,800
     - 13,947
   * - M7
     - 60,067
     - 19,017
     - 12,463
     - 12,550
   * - total
     - 423,369
     - 94,377
     - 63,768
     - 59,497
   * - setup after placement (ps)
     - -17.6
     - -113.4
     - -11.4
     - -8.6
   * - setup at the route's estimate (ps)
     - -28.7
     - -39.7
     - -31.8
     - -56.5

The first lattice put 14 repeaters on one x in each column, so their trunks overflowed M7 along every
column, and a port's lane repeater could stand 60 um into the slice half, which cost the lane class
up to 113 ps. In the ranked placement every repeater of a channel and side has an x of its own,
and the nets with the least slack at their drivers get the sites nearest the strip. At a placement
density of 0.80 the placer had packed each port into about 120 um of its 169 um region at 70 to 80%
and left the rest nearly empty; at 0.68 a port spans its region at 55 to 75%. The probe builds
started from top 19's databases (350e724, the placed slice 11's views): the first two from its scan
stitch, the last from its power grid, with global placement and scan stitching run again. The last
column ran on the scripts of 90a4ae0, the two before it on the same scripts with the density at 0.80
and, for the lattice, the first placement of the repeaters.

The remaining first-route overflow has two places. The channel rows' ends beside the strips carry
horizontal overflow (1,000 to 1,800 tracks per 20 x 10 um bin), where the critical nets' repeaters,
the lane stages and the wires between them and the strips meet. The gcell column along each slice's
side edge carries vertical overflow beside slices 0 and 3 (capacity 7, usage 31), where the lanes and
buses climb from their pins at the slice edge to the channel below or above. Both lie next to free
tracks over the slices, which the router's extra iterations can reach; the first route does not.

A probe with the other global router (``-use_cugr``) ended in one minute with 39,629 nets over
capacity after its maze stage, and was not followed further.

The router's restarts
---------------------

The flow's global route of the ranked trial build, from its tree, did not end, as no top's had
since top 15. Its log shows why: after each set of extra iterations that left overflow, the router
took the non-default rule (double spacing) off about 20 clock nets in the congested areas and ran
its iterations again.

.. code-block:: text

    [INFO GRT-0102] Start extra iteration 7/8
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_net_region_core_port1_regs
    ...
    [INFO GRT-0102] Start extra iteration 1/8

The top's tree gives 379 nets that rule, so at about 15 minutes a round the route would have run
for hours; the trial was stopped in its fourth round. The top now routes its clock nets with the
default rule from the start (73a1102).

Slice 11 with its ECO
---------------------

The reworked ECO stage ran on slice 11's routed database (d267ee3, eight threads pinned) and the
slice was finished from it: final stage, GDS, timing views in a session per corner, and a full
``signoff run``.

.. code-block:: text

    eco routed:   setup -295.9 ps, hold -67.4 ps, 117 slew violations, clock slew 97.9 ps at SS
    repair:       40 buffers in 73 nets; setup repair stopped (RSZ-0062, RSZ-0075 on the S2 word's
                  drivers); hold repair 455 buffers, RSZ-0064 on the configuration inputs
    eco cells: 495 added, 0 removed, 55 resized, 13 existing cells moved, 30187 locked
    eco nets to route again: 621 lose their wires (0 clock nets), 495 are new
    markers after each iteration: 5716 1121 1086 424 360 262 243 217 176
    eco repaired: setup -140.0 ps, hold -58.8 ps, 88 slew violations, clock slew 103.0 ps at SS

.. list-table:: ``signoff run`` of the slice
   :header-rows: 1

   * - Figure
     - Slice 11 (run record 19)
     - Slice 11 with its ECO
   * - setup at SS
     - -295.9 ps, 130 endpoints
     - -140.0 ps, 67 endpoints
   * - output setup at SS
     - -61.8 ps
     - -0.1 ps
   * - hold at SS, FF
     - -73.2, -43.3 ps
     - -64.9, -34.7 ps
   * - slew at SS (pins over 320 ps)
     - 103
     - 79
   * - port skew at SS
     - 123.5 ps
     - 123.8 ps
   * - router markers after the last iteration
     - 294
     - 176
   * - judged DRC markers
     - 14
     - 20
   * - LVS shorts
     - 45
     - 23
   * - power, IR drop
     - 76.41 mW, 0.40%
     - 76.46 mW, 0.40%

The verdict is SIGNOFF OPEN (21 passed; routing, drc, lvs, slack, clocks, electrical and record
open). The worst setup path is still pipeline 1's S2 word (``s2_word[21]`` to pipeline 0's
``other_s3_update[47]``), whose net the repair could not buffer, and its flop drives 46.4 fF against
46.1 fF. The hold misses are the configuration inputs (``cfg_wdata[14]`` to ``config_data[14]``),
whose registers are clocked after the mean arrival that the input delays count from. The router's
and DRC's markers and the LVS shorts stand at the ends of state SRAM 1 (x = 44 to 58 um), as before
(review T19). The ECO took 55 minutes.

Top 20
------

Top 20 is built from synthesis on 90a4ae0 with the views of slice 11 as finished through its ECO,
and routed globally on 73a1102 and aa1c2c7.

.. code-block:: text

    synthesis:        55,032 cells
    flight repeaters: 4861 on 2400 nets
    repair_design:    Inserted 13722 buffers in 3345 nets
    after placement:  worst slack max -12.21   tns max -21.31      worst slack min 4.31
    after the tree:   worst slack max -117.77  tns max -13160.80   worst slack min -28.46
                      balance target 921.0 ps (slice 11's routed insertion; 813 ps with the
                      placed slice's views)

The routed slice's views carry more clock insertion than the placed slice's, so the ports took
24 to 30 delay buffers each. After the tree the worst paths are the request buses from port 3 to
slice 0 and from port 0 to slice 3 (about 600 um, three repeaters, the placement estimate at the
kit's mean signal layer), at -104 to -118 ps. The tree stage leaves 1,179 pins over their slew or
capacitance limit, the worst the scan inputs of registers in the channel rows and the north strip
(1.29 ns), as in top 19.

A first route of the tree database without extra iterations left 170,467 tracks of overflow (top 18
from its tree: 881,217 with pin access) and read -109.6 ps at the route's estimate. The flow's
global route, with the clock nets on the default rule, ended its eight extra iterations in 20
minutes:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              928749        391116           42.11%             8 /  1 / 3655
    M3             1234906        794341           64.32%             1 /  6 / 12955
    M4              947213        372136           39.29%             8 /  1 / 4209
    M5              935590        551402           58.94%             1 /  6 / 12282
    M6             1205956        376261           31.20%             7 /  1 / 16055
    M7             2222579       1401520           63.06%             2 /  5 / 20337
    Total          7474993       3886776           52.00%            27 / 20 / 69493

The congested edges lie at the channel rows' ends beside the strips (horizontal) and in the strips
level with the middle of ports 1, 2, 5 and 6 (vertical), where the congestion report names the
ports' repair nets, their synthesized nets and the clock nets behind their gates.

The first repair round then ran electrical repair (566 buffers in 290 nets) and started setup
repair at -1,087 ps, whose worst endpoint is the scan enable of slice 0: electrical repair had
chained the top's scan enable through about 60 buffers in series (6.9 ns at the placement
estimate, within the flow's 10 ns bound on it there). Setup repair had not finished its first pass
after 20 minutes, and the run was stopped. The top now reads its global route without repair
rounds (aa1c2c7), so that the route can be carried into detailed routing as a first pass.

The global route without repair rounds (aa1c2c7) gave the same route, 69,493 tracks of overflow
after 25 minutes, and the stage stopped on its overflow limit after writing its database. At the
route's estimate, before any repair:

.. code-block:: text

    worst slack max -1093.84   tns max -289704.62   worst slack min -107.13
    scan enable to slice 0: arrival 9,769.5 ps against a 10 ns bound less the slice's 1,868.5 ps setup
    without the scan enable: worst slack max -215.36, tns max -33826.87
        g_lane_stage[4].valid SI              -215.4  (a scan link at 1.86 ns of slew)
        u_slice3/req_chan[40]                 -164.1  (request buses to slice 3)
        u_slice0/req_slot[13]                 -111.6  (request buses to slice 0)
    2,193 pins over their slew or capacitance limit

The scan enable is the top's worst path in the flow, which times it at its 10 ns bound: electrical
repair built it as one chain through the die rather than a tree. Every sign-off mode holds it
constant, so sign-off does not read this path, but the chain must become a tree.

The top's detailed route was started from this database on ten threads (aa1c2c7).

The picture ``qm_top_placed.png`` is top 20 at global route, drawn by ``flow/picture.tcl``; at its
size it shows the slices and the wake SRAMs only.

What was not run
----------------

No level was signed off. Top 20's detailed route was running when this record was written. Its
first iteration took 56 minutes on ten threads (26 GB at its peak) and left 291,383 markers, most
of them on M2 to M4 (end-of-line keep-out 112,974, shorts 83,415), which is no small residue; its
later iterations, the top's GDS, its
``signoff run``, flat timing, the clock-tree check, scan shift and the four-state run on a final
netlist, and power and IR of either workload at the top were not run. No repair ran on top 20's
global route. The top still stands on slice 11; slice 13's floorplan (run record 21) was not
carried to detailed routing, views or the top. The top's clock balance between ports (review T8)
and the core inputs' hold were not worked on in this pass. The scan enable's chain is not fixed.

Wide nets
---------

After the records above, the repeater stage also gives each net of more than 64 loads over the
die's height a buffer for its loads on each side level with each slice and one for the north strip,
before the flights are placed, so that the scan enable becomes a tree of flights and local trees
instead of one chain. On a trial build from top 19's netlist (the placed slice 11's views, the
scripts of this record's commit), 37 buffers went on 14 such nets, and at the placement estimate
the scan enable reached slice 0 at 2.2 ns (top 20: 5.5 ns) and its latest load at 2.23 ns (top 20:
6.71 ns); setup after placement was -6.9 ps.

Top 21 is top 20's netlist and scan stitch placed again and given its tree on the scripts of
0c360e7 (the wide nets' buffers included). A first route of its tree database without extra
iterations compares it with top 20 on one measure:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 20
     - Top 21
   * - setup after placement
     - -12.2 ps
     - -11.3 ps
   * - setup and hold after the tree
     - -117.8, -28.5 ps
     - -114.5, -37.5 ps
   * - pins over their slew or capacitance limit after the tree
     - 1,179
     - 1,097
   * - first route's overflow
     - 170,467
     - 164,134
   * - setup and hold at the first route's estimate
     - -109.6, -64.1 ps
     - -77.7, -92.3 ps

Top 21 was not routed further.
