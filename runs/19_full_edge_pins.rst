Side pins over the whole edge, and what the top's first route measures
======================================================================

This record covers slice 11 and tops 18 and 19. Timing is at SS for setup and FF for hold; figures
before the tree have ideal clocks. Each build names the commit whose scripts made it.

Slice 11
--------

Slice 11 spreads the 397 side pins of each edge over the whole edge (2.4 pins a um) instead of the
72 um between the token rows, and widens the state SRAM pairs' pin channels from 10 to 14 um
(design review T12 and T19). Floorplan to global route ran on 83d2b4b, on the synthesis of slice 10.

.. code-block:: text

    west pins: 397 on 3457 tracks from 1.540 to 167.480 um
    after the tree:   worst slack max 39.02, worst slack min 5.21
    repair round 1: setup -48.5 ps, 12 slew violations
    repair round 2: setup -291.7 ps, 10 slew violations
    repair round 3: setup -253.7 ps, 16 slew violations
    global route: 14 congested edges left (limit 60)

The tree met setup with 39 ps to spare, but every repair round of the global route lost it again
once the repaired nets were routed anew, as in slice 10 (-282.3, -121.1 and -12.9 ps). The worst
path after the third round runs from pipeline 1's S2 word to pipeline 0's S3 update: the S2 flop
(``SDFHx1``) drives 50.6 fF at 499 ps of slew, because its net, whose loads stand 40 um away across
the state row, was routed round it (guides over 465 um). All 14 congested edges lie at x = 52 um
just below and above state SRAM 1, and a probe of the route's gcells reads M2 at 13 to 15 of its 14
to 15 tracks over the whole band between the state row and the south token row (x = 40 to 66 um, y
= 47 to 67 um). The band carries the pipelines' crossing traffic, which the state SRAMs force above
or below them. Slice 10's router markers lay at the same place (review T19), so the wider channels
did not relieve it at global route.

Detailed routing (nine iterations, 2 h 19 min on six threads beside other runs) left 294 markers,
against slice 10's 1,006:

.. code-block:: text

    iterations 0 to 8: 25,252  9,571  8,757  2,327  1,305  779  495  387  294 violations
    by type: Short 102, eolKeepOut 111, Metal Spacing 37, EOL 25, CutSpcTbl 19
    by place (10 um bins): x 40-50 y 60-70: 87, x 50-60 y 100-110: 60, x 70-80 y 50-60: 31,
                           x 50-60 y 110-120: 22, x 40-50 y 50-60: 19, x 50-60 y 60-70: 19
    global-route estimate after routing: setup -253.67 ps, hold -72.28 ps

The wider state pin channels cut the markers to a third, but the rest stand where slice 10's did,
at the ends of state SRAM 1 and the middle gap, where the crossing traffic of the pipelines meets
the SRAMs' pins (review T19 stays open). The setup and hold that the global route's last round left
are carried into the routed slice, since the level is finished without its ECO (``make ECO=0``).

``signoff run`` of slice 11 (SIGNOFF FAIL, scripts of 83d2b4b, run on 350e724):

.. code-block:: text

    slack        setup -295.9 ps at SS in func and bist (130 of 11,552 endpoints, S2 word to S3
                 update), output setup -61.8 ps (wake_core[2]); hold -73.2 ps at SS, -43.3 ps at
                 FF (338 to 355 endpoints, cfg_chan[7] into the configuration registers)
    electrical   slew over 320 ps on 103 pins at SS (worst 984 ps on the S2 word's loads), 51 at
                 TT, 61 at FF; one pin over its capacitance (the S2 word flop, 53.7 fF)
    clocks       port skew 123.5 ps at SS against 46.9 ps on 179 of 960 port registers; clock
                 slew passes
    routing      markers in 17 rule groups (M2 end-of-line keep-out 60, M3 spacing 26, ...)
    drc          14 judged markers (M4.AUX.3 10, M4.S.2 4), against slice 10's 53
    lvs          45 shorts, against slice 10's 111
    record       setup, hold, cell area and wire length differ from slice 10's recorded figures
    passed       lock, design, placement, size, structure, equiv, parasitics, corners, grid, bench,
                 crossings, coverage, rtl, power (76.41 mW), macros, exceptions, constrained, sdc,
                 ir (0.40%, 2.78 mV), gatesim, mutants (28 of 30, 19 of 20)

The project's scripts on slice 11 (881c03e): scan shift through all 16 chains (327 to 331 flops)
PASS, the four-state run PASS, SLVT 1.46% of cells (limit 32%), utilization 57.3%.

The memory BIST workload (``make bist-power-qm_slice``'s command, run directly on 2a50afd) gave
71.25 mW and 0.39% (2.74 mV) against the functional 76.41 mW and 0.40%, so the functional workload
still sizes the slice's grid (estimates, typical-only SRAM views).

Routing and layout improved on slice 10 and timing fell back: the global route's last round left
the S2 word's detour, the tree's port skew grew from 60.7 to 123.5 ps with the clock nets that the
route's repair cut, and no ECO ran. Slice 10's figures stay recorded in ``signoff.csv``.

Top 18
------

Top 18 is top 17's netlist (synthesized on 3a23310) placed on the abstract of slice 11's floorplan,
with slice 9's timing views; floorplan to the tree ran on 83d2b4b. Only the pins of the slices and
of the cores moved: each core's 161 pins now span its slice's height less 2 um at each end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top 17 setup (ps)
     - Top 17 TNS (ns)
     - Top 18 setup (ps)
     - Top 18 TNS (ns)
     - Top 18 hold (ps)
   * - detailed placement
     - -339.0
     - -171.0
     - -226.6
     - -0.58
     - +4.3
   * - clock tree
     - -424.8
     - -285.5
     - -459.4
     - -6.4
     - -28.0

The detailed placement took 6 minutes against top 17's 61, since repair had little to do. Global
placement diverged at its iteration 670 and went back to iteration 647 (overflow 0.203; top 17
reached 0.099), and legalization then lengthened the wires by 10% (7% in top 17). The failing
endpoints after the tree, grouped by start and end (probe, placement estimate with M7 clock wires):

.. code-block:: text

     6  -459.4  bus_valid -> u_slice          (one inverter into slice 3, 115 fF, 2.7 ns of slew)
     1  -232.2  u_tap -> scan_out             (scan_out[33], see below)
     1  -119.0  u_wake_store -> router_ready
    51   -92.9  core -> g_port[k].u_port.g_slot
    57   -66.2  u_slice -> g_port[k].u_port.g_slot
   105   -35.2  core -> g_port[k].u_port.behind

The lane class of top 17 (1,001 endpoints at up to -240 ps after placement, review T18) has fallen
to 57 endpoints at -66 ps after the tree: with the core pins spread over the slice's height, a
port's slots for a token bit stand beside the lane's pin for that bit. Two misses are the flow's
own. The slices' timing views carry no slew limit, so electrical repair never buffered core 0's bus
valid into slice 3 (review T21), and the SDC's bound of every scan output to the shift period also
took the tck chain's 10 ns output delay (review T22). Both are fixed for top 19.

First global route
~~~~~~~~~~~~~~~~~~

The flow's global route restarts its rounds of extra iterations while overflow remains, and a probe
with three extra iterations on top 18 had not ended after 40 minutes. The first route alone (no
extra iterations, nets above 200 pins left out, the flow's settings otherwise) ended on both tops and
compares them on one measure (probe scripts, not part of the flow):

.. list-table::
   :header-rows: 1

   * - Layer
     - Top 17 overflow
     - Top 18 overflow
     - Top 18 usage
   * - M2
     - 319
     - 251
     - 32.2%
   * - M3
     - 555,921
     - 577,548
     - 110.6%
   * - M4
     - 2,317
     - 1,414
     - 27.0%
   * - M5
     - 222,707
     - 185,455
     - 80.1%
   * - M6
     - 8,293
     - 4,741
     - 11.4%
   * - M7
     - 104,754
     - 111,808
     - 45.4%
   * - total
     - 894,311
     - 881,217
     - 51.1%

Spreading the pins halved the M6 overflow, but M6 was never the bulk. Two thirds of the overflow is
on M3, the strips' lowest vertical layer, and the congestion report puts the worst edges in the
strips at the cuts through slices 1 and 2 (vertical overflow 21,490 and 31,538 in the east strip
and 11,510 and 12,480 in the west strip there, top 17). That is the bound of review T6, the ports'
own vertical wiring beside the buses, which the bit-sliced order did not lift. The nets that the
report names on top 18's vertical edges between y = 179 and 537 um say whose wires they are:

.. code-block:: text

    east strip (1,555 edges): repair nets 43,923, synthesized nets 37,596, lanes 1,682,
                              port output data 985, slot enables 429, core pins 762
    west strip (1,639 edges): repair nets 40,998, synthesized nets 25,261, lanes 1,557, buses 829
    over the slices (3,381 edges): request buses 22,104, repair nets 10,932, synthesized nets 838

In the strips the overflow is the ports' own logic and its repeaters, not the buses; over the
slices it is the buses on M7. Top 15's probe read
its worst edges over the slices because its two extra iterations had pushed wires out of the
strips onto M6 and M7 there; its first route was not read.

A second probe looked for the cause of the router's small M6 supply over the slices. On top 17's
grid database with every cell removed, the router counted these resources (M6 and M7 share one
pitch):

.. code-block:: text

                              M5         M6         M7
    with slices, straps     1,130,060  1,587,395  2,871,682
    with slices, no straps  1,187,790  1,886,271  3,125,235
    no slices, no straps    4,159,050  3,106,161  3,125,235

The slices take away 39% of the die's M6, about 55% of the M6 over their area, although their
abstract blocks only M1 to M5.
Removing the master's M5 obstruction, its M5 pins and its supply pins in the probe, or disconnecting
every slice pin, changed no figure, not even M5's, so the router either does not read the master as
edited there or blocks a hardened block's area by a rule of its own. The cause was not found.

Top 19
------

Top 19 is top 18 with the two SDC fixes (T21, T22), placement and tree rebuilt from top 18's scan
stitch on 350e724.

.. code-block:: text

    after placement:  worst slack max -17.55   tns max -47.05   worst slack min 4.32
    after the tree:   worst slack max -96.65   tns max -3037.18 worst slack min -132.74
                      hold repair: 3,367 endpoints found, 23 buffers inserted (RSZ-0064)
                      793 pins over the 320 ps slew limit

After placement the top met its setup within 18 ps, the first placement to come within gate 1's 47
ps, but after the tree it missed by 96.7 ps (wake store to the router's ready, one endpoint), with
the core inputs into the ports' credit counters (59 endpoints, -86.6 ps) and the lanes into the
slots (34, -85.5 ps) next. Hold repair gave up on the core inputs: the input delays count from the
mean arrival at the block's registers, and a port's gated registers are clocked 80 ps after it, so
the core's request pins (``core1_req_chan[0]`` to ``second_entry[2]``, -72.1 ps) need delay that
their setup slack does not allow. With every pin now held to 320 ps, the tree stage's report also
names 793 pins over it, the worst the scan inputs of stage registers in the channel rows (1.33 ns),
which the tree stage's electrical repair left; why was not read in this pass.

ECO stage
---------

The ECO stage was reworked and run on a copy of slice 10's routed database (scripts of 6bf6245):
the cells its repair leaves alone are locked around legalization, a net keeps its wires unless its
pins, their cells' places or their footprints change (a threshold swap keeps them), the router gets
the routing stage's iterations, and each routing attempt runs in an openroad session of its own.
The slice's untouched routed database itself stops the router with DRT-1231 on one queue flop's SE
pin, and a second attempt in the same session routed as if the database held no wires (26,825
markers after its first iteration), which, more than the 1,025 nets stripped, explains slice 10's
23,071. The stage's clock repair is gone: cutting clock nets clocked registers 49 ps later at FF,
and growing their drivers rerouted a clock net from 116 to 161 um.

.. code-block:: text

    eco cells: 282 added, 0 removed, 8 resized, 6 existing cells moved, 27430 locked
    eco nets to route again: 329 lose their wires (0 clock nets), 282 are new
    markers after each iteration: 4,418 1,889 1,795 1,088 925 845 778 697 650
    routed:   setup -30.3 ps, hold -13.6 ps, 93 slew violations, clock slew 178.4 ps at SS
    repaired: setup -31.6 ps, hold +4.3 ps, 26 slew violations, clock slew 178.4 ps at SS

Setup did not improve, and 632 of the 650 markers stand at the state SRAM pin channels' ends, as
before. The stage took 75 minutes, most of it the router's first iteration over the whole slice.

What was not run
----------------

No level was signed off in this pass. The top was not routed globally to the end nor in detail,
so none of its sign-off checks, power and IR runs, flat timing, clock-tree check, scan shift or
four-state runs on a final netlist were run. The reworked ECO stage was not run on slice 11
nor carried to GDS. CI (``.ci/run`` in fresh clones with an empty HOME) passed 7 checks of 7 on 350e724 (28 minutes on
a loaded machine) and on 5b4506a, which holds the reworked ECO stage (23 minutes).
