Second pass
===========

This record covers slice 5 (the slice to GDS again, with denser straps, a windowed scan order and
the router left to finish) and tops 11 to 13 (the top with the wake and configuration changes of
the RTL, slice scan pins beside the slices and clock feeds of the slices from the port). The top
was not routed. Timing is at SS for setup and FF for hold.

Slice 5
-------

Three changes against slice 4: M5 straps every 2.7 um instead of 5.4 um, because slice 4's worst
drop sat at the far end of a row between state SRAMs 0 and 1 that only one strap reached; the scan
chains ordered by clock arrival in runs of 24 neighbouring registers; detailed routing allowed up to
30 iterations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 4
     - Slice 5
   * - global-route wire length
     - 494,317 um
     - 437,895 um
   * - global-route repair rounds to no setup or slew miss
     - 3
     - 2 (-9.2 ps, then +0.8 ps)
   * - router violations at the end
     - 609 after 5 iterations
     - 17 after 30 iterations (2 h 58 min, 8 threads)
   * - setup after extraction (SS)
     - -40.3 ps, 161 endpoints
     - -45.5 ps, 41 endpoints, -0.43 ns in all
   * - hold (FF)
     - -0.28 ps
     - -0.01 ps on one endpoint
   * - static IR drop, VDD / VSS
     - 0.85% / 0.87% at 56.5 mW, no SRAM figures
     - 0.36% / 0.39% at 76.2 mW, SRAM figures in (limit 0.6%)
   * - port-register skew
     - 84.5 ps on 2 registers
     - passes
   * - clock insertion of the timing view (SS)
     - 386.4 ps (global route)
     - 336.0 ps (routed and extracted)

The router's count fell from 23,581 to 331 in nine iterations and then hovered between 17 and 73.
What is left sits mostly at the north edge: the 2.7 um straps now cross M5 pins that the floorplan
stage placed before the grid existed, which gives M5 spacing markers, four 'M5 may not bend'
markers and the shorts between VDD or VSS and pins such as ``bist_fail`` and ``cfg_rdata[4]``. Pins
must be placed off the strap columns, or after the grid, in the next slice.

``signoff run signoff/qm_slice.toml --record`` on slice 5 (the run that wrote ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, equiv, rtl, crossings, bench, parasitics,
       corners, macros, power, exceptions, constrained, sdc
     - pass
   * - ir
     - drop within the limit; reported as failed only because the pending row of slice 4 was still
       listed, which is now removed
   * - slack, electrical, clocks
     - setup -45.5 ps (41 endpoints), ``scan_out[4]`` -14.9 ps, hold -0.01 ps; slew over 320 ps on
       182 pins at SS; clock slew 79.3 ps at TT on 7 clock pins (60 ps allowed)
   * - routing, drc, lvs
     - 17 router markers and 20 shorts; 4 M5 bend markers; 3 shorts in the trace of the GDS
   * - coverage, mutants, gatesim
     - the slice's bench ran the default test only (no run list in its design file), so branches
       reached 79.0% and mutants 12 of 30; the gate-level runs found ``tdo`` at 1 while
       ``trst_n`` was low from an all-ones start, a fault of the top's TAP (see below). After both
       fixes, ``--only coverage,mutants,gatesim`` passed: lines and branches 100%, mutants 28 of
       30 (93.3%) and 18 of 20 in control logic (90%), gate-level runs on the synthesized and
       routed netlists 24 of 24

A last full run on slice 5, after the pending rows, the slice's run list and the TAP were updated
and the pop latency figure was recorded, ended ``SIGNOFF OPEN qm_slice``: 22 checks passed, and
routing, drc, lvs, slack, clocks and electrical are open with the figures above.

``scripts/scan_shift`` passed on the routed slice (16 chains of 327 to 331 flops) and
``scripts/x_check`` on its netlist (10 control outputs known after reset).

The TAP's ``tdo`` flop loads on the falling edge of ``tck`` and has no reset, so after power-up
it shows its random start value until the first falling edge, though the interface requires
``tdo`` at 0 while ``trst_n`` is low. The RTL now gates ``tdo`` with ``trst_n``; top 13 was
synthesized before that change, and before the configuration landing registers were cut to bits
26:0 of each slice (review item R5-5), which the early sign-off run of the top's netlist in CI found
as 20 unconstrained endpoints. The slice's design file now lists the top's twelve bench runs, so
its coverage, mutants and gate-level runs test what the top's do.

Tops 11 to 13
-------------

Top 11 is the RTL with the wake output and the configuration landing registers of review items
R5-1 to R5-5, placed with the views of the routed slice 4. Top 12 moves each slice's scan ports to
the east edge in the channel above it, and its clock tree feeds the slices from chains of root
buffers. Top 13 repeats top 12 with the views of the globally routed slice 5 and was taken through
its clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Worst placed paths
   * - top 9 (record 10)
     - -312.0
     - -13.46
     - ``core4_wake_ready`` to ``core4_wake_valid``, configuration read (-230)
   * - top 11
     - -136.3
     - -5.67
     - slice 0's scan outputs to the north edge (-136), slice 0's response lanes to ports 4 to 7
       (-57); wake path -8.6, configuration read met
   * - top 12
     - -91.0
     - -7.87
     - slice 0's response lanes to the far ports, ``core3_req_chan`` to the slot selects (-61)
   * - top 13
     - -64.7
     - -7.29
     - slice 0's response lanes to the far ports (385 endpoints)

The placed figures use ideal clocks, so the slices' outputs carry their own insertion delay while
the top's registers are clocked at 0. The remaining paths are the response lanes from slice 0 to
the ports at the other end of the die (about 530 um) into the reorder buffer's bypass and slot
writes.

Clock feeds of the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~

In top 10 the tree nets within reach fed slices 0 and 3 about 100 ps late. A slice pin that no tree
net feeds within 20 ps of its target now takes a chain of root buffers from the clock port, up the
west strip and along the channel above it, padded with delay buffers at the port when it comes
early, and the top's own tree starts behind five root buffers (``clock_root_delay``, 57 ps) so that
the farthest chain can meet it. The target is the registers' mean less the slice's insertion, with
the mean taken before any slice is fed, since a fed slice counts among the port registers. Top 13::

    root delay: 5 buffers, register mean 596.6 ps to 653.6 ps
    u_slice0/clk: chain of 13 buffers from the port (9 of them delay), pin at 303.9 ps
    u_slice1/clk: chain of 15 buffers from the port (13 of them delay), pin at 300.8 ps
    u_slice2/clk: chain of 12 buffers from the port (8 of them delay), pin at 297.3 ps
    u_slice3/clk: chain of 9 buffers from the port (3 of them delay), pin at 295.8 ps

against a target of 301.3 ps, where the best tree nets gave 435.0, 345.2, 338.5 and 359.1 ps. The
target used the globally routed slice's insertion (352.3 ps); the extracted slice states 336.0 ps,
so the slices now stand 16 ps early against the top.

After the tree, setup and hold repair, top 13 reads setup -377.4 ps (TNS -343 ns) and hold
-286.2 ps (TNS -10.95 ns). The worst setup paths end at the enables of the ports' clock gates, and
the worst hold paths run from ``core5_req_valid`` into port 5. Both come from the top's own tree:
in port 5, ``head_onehot[7]`` is clocked at 1,119 ps while the port's output clock gate is clocked
at 506 ps, against a register mean of 654 ps, so the tree, not the logic, makes these paths. The clock
arrival at the 13,572 register clock pins of top 13 (SS, placement parasitics)::

    10%: 818 ps   median: 954 ps   90%: 1,157 ps   99%: 1,308 ps   latest: 1,395 ps

while the registers on the ports, whose mean sets the port budgets and the slices' target, average
654 ps, and the ports' clock gates stand near 500 ps. The registers behind the ports' clock gates
(the reorder slots, 1,858 of the 2,000 latest pins) are clocked 300 to 700 ps after their gates.
The clock path of ``head_onehot[7]`` in port 5 shows two causes::

    clock_buffer_root_delay1/Y      120.2 ps   (the five root-delay buffers of this flow)
    delaybuf_70_clk ... delaybuf_80_clk        11 buffers the builder added, 215 ps
    clkbuf_regs_0_clk/Y             387.5 ps
    clkbuf_5_10_0_clk_regs/Y        631.3 ps   (at x = 10.9, y = 419.9 um, in the west strip)
    clkbuf_leaf_261_clk_regs/Y     1118.9 ps   (at x = 144.5, y = 206.0 um, in the east strip)

The builder delayed the whole register tree by 215 ps to balance it against its other sinks, and a
branch buffer that it meant to stand over the slices was legalized into the west strip, 350 um from
the leaf buffers of port 5 that it drives, which costs 488 ps of wire. Of 340 leaf buffers, one has
a sink more than 100 um away, so the long wires sit in the branches above the leaves. The tree
builder of this OpenROAD reports ``-obstruction_aware`` as obsolete, so the next top tree needs
branch points kept to the strips and channels by other means (a tree of its own for each strip, or
branch buffers placed by the flow), and the balancing delay needs reading.

Global route of top 13 and DR-8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing of top 13 (derating 0.15, no wider clock rules) did not converge. A probe on the
same database with five extra iterations and congestion allowed ended with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              875733        440793           50.33%             7 /  1 / 3854
    M3             1173861        959682           81.75%             3 /  8 / 35991
    M4              895635        410410           45.82%             8 /  2 / 35412
    M5              883953        684941           77.49%             2 / 13 / 73688
    M6             1174577        684883           58.31%             9 /  2 / 132704
    M7             2203825       1725519           78.30%             2 /  8 / 100464
    Total          7207584       4906228           68.07%            31 / 34 / 382113

Of the overflow in its congestion report, 40,168 units lie over the slices, 175 in the channels
between them and 5,857 in the side strips. Over a slice the top has only M6 and M7, the locked top signal layer
is M7, and the request buses, response lanes and north-edge nets of the four slices cross there.
The review's DR-8 risk (bus tracks over the slices) is therefore confirmed, not cleared, and the
full global route was stopped at its tenth extra iteration. After the tree and hold repair, the
top's design area is 95,447 um2, 85% of its core with the slices counted. Routing the top needs a change of the
floorplan or of the buses (wider channels or strips for the buses, or fewer wires across the
slices), which this pass did not make.

What was not run
----------------

The top was not routed, so it has no GDS, no ``signoff run``, no flat timing, no clock-tree check
at the routed levels, no scan shift or four-state run on a final netlist, and no power or IR. The
memory BIST workload was not run for power at either level. The slice's timing was not repaired
by ECO.
