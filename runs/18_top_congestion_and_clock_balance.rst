Top congestion, clock balance and the first routed bit-sliced slice
===================================================================

This record covers top 15's global route (a probe), tops 16 and 17 and slice 10. Timing is at SS
for setup and FF for hold; figures before the tree have ideal clocks. Each build names the commit
whose scripts made it.

Top 15: global route
--------------------

Top 15 (run record "Bit-sliced pins and channel stages") was routed globally from its database after
the tree by a probe script that runs the flow's router settings (M2 to M7, a sixth of the tracks
held back) with two extra iterations, so that the congestion could be read; the flow's own global
route of top 15 had not ended after 13 extra iterations. The probe is not part of the flow and its
figures decide only the next step:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              927502        636457           68.62%            50 /  3 / 239427
    M3             1234906       1191880           96.52%             4 / 146 / 414013
    M4              947221        618470           65.29%            34 /  3 / 218927
    M5              935590        820166           87.66%             3 / 60 / 281397
    M6             1205956        708440           58.75%            24 /  2 / 253746
    M7             2222579       1628666           73.28%             2 / 33 / 228008
    Total          7473754       5604079           74.98%            117 / 247 / 1635518
    [INFO GRT-0303] Global routing runtime = 00:46:51

The top is far from routable: the strips' vertical layers (M3, M5) are full, and the 20,000 worst
edges of the congestion report lie over the slices within 20 um of their side edges, horizontal
(M6, capacity 3 tracks a gcell) and vertical (M7, 7 tracks), most over slices 1 and 2 (y = 160 to
330 and 380 to 500 um), where every bus and lane of a side passes:

.. code-block:: text

    horizontal overflow by x (5 um bins, sampled edges):
      x = 15-30 um: 13,663 / 10,264 / 10,043     x = 115-135 um: 5,633 / 15,200 / 18,212 / 17,036
    vertical overflow, sampled edges: 40,588 over the west half, 52,882 over the east half,
      4,812 in the west strip, 8,530 in the east strip

Each side pin of a slice is reached from the top's M7 bus by an M6 run from the bus track to the
slice edge at the pin's height. The 397 side pins of an edge stand in the 72 um band between the
token rows, 5.5 pins per um of height, while the global router gives M6 over a slice 3 tracks per
0.57 um gcell, 5.3 per um. The top's M6 straps take 13% of M6 (the same probe without them gave
1,820,929 M6 resources against 1,587,395 before derating). Bit-slicing the pins spread the turns
over the band but cannot bring the turn density below the M6 supply. See the design review, T12.

The router's M6 capacity is itself unexplained. M6 and M7 share a 64 nm pitch and neither is
obstructed by the slices' abstract (it blocks M1 to M5), yet the router counted 1,820,929 M6
resources without the straps against 2,871,682 on M7, and 3 M6 tracks a gcell where the pitch gives
8.9. Its cause was not found in this pass; if the detailed router finds the tracks that the global
router does not count, the turn bound is about twice as loose as stated here.

Top 15: clock arrivals
----------------------

Read after the flow's tree stage with the tree's own wire estimate (M7 resistance for clock nets),
the ports' mean arrivals at SS ranged from 743 ps (port 4) to 947 ps (port 1), where the balance
had measured every region within 8 ps of 677.5 ps. The delay buffers of each port had been stacked
at the port's root, in the middle of its region, and the stage's legalization spread them along the
strip: port 1's over y = 241 to 270 um, port 2's 23 to 48 um above their root. The top's hold
repair then took 4,310 buffers. The delay buffers now stand beside the spine in the channel row
above the slice, and each balance pass measures them after legalization (commit 32ae1b6).

Top 16
------

Top 16 is the landed floorplan of the previous pass (lane stages of slices 0 and 3 beside the ports
they serve) with the balance fix, on the timing views of slice 9 after its tree: synthesis to placement on
dd8d5b3, the tree on 32ae1b6 and global route on 5898498.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
   * - detailed placement
     - -399.7
     - -18.8
     - +4.3
   * - clock tree
     - -413.1
     - -31.4
     - -60.6 (4,242 hold buffers)

The balance passes raised the target from 633.9 to 817.4 ps, since a port's delay chain now starts
85 um from its root and the first pass overshot. Every region's mean then lay within 30 ps at both
corners (probe on the tree stage's database, the tree's own wire estimate):

.. code-block:: text

    SS: lanes 873-894 ps, ports 872-902, wake stages 877, store 877, router 878
    FF: lanes 501-506 ps, ports 505-524, wake stages 503, store 519, router 520
    slice clock pins SS 512-528 ps (+ 272 ps insertion), FF 293-314 ps

The worst classes after placement and after the tree were read by endpoint group:

.. code-block:: text

    after placement: 81 endpoints g_slot -> port output register, -399.7 ps
                     36 endpoints wake stage -> wake stage, -274.0 ps
                      4 endpoints bus_valid -> slice, -191.8 ps (bus valid bare, 2.5 ns slew)
    after the tree:   7 endpoints bus_valid -> slice, -413.0 ps
                     26 endpoints wake stage -> wake stage, -307.8 ps; 8 -> queue head, -361.0 ps
                     72 endpoints g_slot -> port output register, -215.2 ps

The first is the port's output multiplexer: the head slot's lane select came from a 16:1
multiplexer of the slot selects and fanned out to 264 multiplexer inputs. The second is the far wake
stage: its entry register had a load enable, whose multiplexers the placer stood between the stage
and the store, so the take signal went out and back. The third is setup repair taking the
repeaters off a long net. All three were fixed for top 17 (design review T14 to T16).

The flow's global route of top 16 (eight extra iterations a round) ran 47 extra iterations in
2 h 20 min without ending, and was stopped: the router starts a new round of eight while overflow
remains, so the level setting bounds a round, not the route. No congestion table was written.

Top 17
------

Top 17 has the registered head select and filled flag of the port, the far wake stages' entry
gates, a tie cell for each load, a buffer on every input that ``buffer_ports`` leaves out, and
electrical repair with the flow's held inputs free (built on 482d136, placement rebuilt three times
while the repair order was settled). After placement:

.. code-block:: text

    worst slack max -339.01   tns max -171046.23   worst slack min 4.31
    max slew: no pin above 357 ps (was 2,356 ps on test_mode, 1,037 ps on the TAP's set pins)

The port output and wake stage classes are gone. The worst class is now the slices' lanes into the
ports beside them (1,001 endpoints at up to -240 ps). The lane of slice 0 also feeds its stage beside
ports 2 and 3 (6 and 7), 400 um away, and the inverter that synthesis shares between the near
ports' slot multiplexers and the far branch stands between them: the near port's path runs about
1 ns of repeaters (top 16 had the same structure, -28 ps at port 3 from slice 3). The top places
without timing-driven passes, which took over an hour each (design review T18).

After the tree (20 minutes, against about an hour for top 16):

.. code-block:: text

    worst slack max -424.78   tns max -285536.50
    worst slack min -14.08    tns min -105.59
    balance pass 5: target 810.6 ps

Its global route ran 54 extra iterations in 2 h 17 min without ending and was stopped. Gate 1 of
the routing plan (zero overflow, setup within 5%) is not met by either top.

Slice 10
--------

Slice 10 is slice 9 (run record "Bit-sliced pins and channel stages") routed on: its stages up to
the tree are those of slice 9, built on the scripts of 7692752 (later script changes reach the slice
only through settings that it does not use, or through repair that found nothing to do there), and
global route onwards ran on 7692752 and e9e377c. The global route's repair rounds, which stopped in
slice 9, now finish, since the incremental routes keep the first route's congestion:

.. code-block:: text

    repair round 1: setup -282.3 ps, 17 slew violations
    repair round 2: setup -121.1 ps, 3 slew violations
    repair round 3: setup -12.9 ps, 2 slew violations
    worst slack max -12.87   tns max -68.51   worst slack min -0.84
    10 congested edges (limit 60)

Each round's reroute of the repaired nets lengthened others round the SRAMs, so setup fell back
after every repair (round 1 repaired to +20.9 ps and read -282.3 ps after rerouting).

Detailed routing (nine iterations, 1 h 50 min on six threads) left 1,006 markers, all but a few
at the two ends of the state SRAM pairs' 10 um pin channels (x = 40 to 60 um, y = 50 to 70 and 100
to 120 um):

.. code-block:: text

    iterations 0 to 8: 21,402  10,018  9,174  ...  1,405  1,279  1,175  1,006 violations
    by type: Lef58EolKeepOut 418, Short 286, Metal Spacing 141, Lef58SpacingEndOfLine 107,
             Lef58CutSpacingTable 46; by layer: M2 426, M3 287, M4 208
    global-route estimate after routing: setup -43.45 ps, hold -24.01 ps

The ECO stage first stopped on its own iteration count (``tee`` takes its command unsubstituted,
fixed in 0b75d31). Run again, it repaired on the extracted parasitics (setup -30.3 ps, hold -13.6
ps, 93 slew violations, clock slew 178.4 ps at SS on 10 nets before repair), took 1,025 nets' wires
off, stopped once on DRT-1231 at a queue flop's SE pin, rerouted that pin's net and routed again,
and then read 26,811 markers after its first iteration and 23,071 part-way through its second. It
was stopped, and slice 10 was finished from the detailed route (``make ECO=0``, f9d0783). An ECO
that takes a thousand nets' wires off cannot clear them in three iterations; the repairs belong
before detailed routing, or the ECO must keep wires it does not need to move.

``signoff run`` of slice 10 (SIGNOFF FAIL):

.. code-block:: text

    slack        setup -10.4 ps at SS in func and bist (2 of 11,552 endpoints, -16.5 ps in all);
                 hold -22.2 ps at SS, -13.9 ps at FF (155 to 172 endpoints, scan inputs and
                 request pins)
    electrical   slew over 320 ps on 88 pins at SS, 42 at TT, 51 at FF (worst 564 ps)
    clocks       clock slew 175.2 ps at TT on 5 of 5,292 pins (rsp_east_core[1]); port skew
                 60.7 ps at SS against 46.9 ps on 9 of 960 port registers
    routing      the router's checker: 1,000 markers listed in 23 rule groups, the largest
                 Lef58EolKeepOut on M2 (174), Short on M2 (171), Lef58EolKeepOut on M3 (130);
                 the trace: 272 shorts, no open net
    drc          53 judged markers in 6 rules (M4.AUX.3 14, M4.S.2 20, M4.S.1 8, M5.S.2 6,
                 V4.S 4, M2.S.6 1), at the same places
    lvs          111 shorts, at the same places
    power, ir    76.2 mW (functional workload), 0.47% (3.30 mV) static drop; 71.4 mW and 0.41%
                 (2.88 mV) for the memory BIST workload (signoff/qm_slice.bist.toml)
    passed       lock, design, placement, size, structure, grid, rtl, equiv, crossings,
                 parasitics, corners, bench, macros, coverage, power, exceptions, constrained,
                 sdc, ir, gatesim, mutants (28 of 30, and 19 of 20 in control logic)
    record       failed: the bench's new BIST window figures and this slice's figures differed
                 from those recorded for slice 6

A second full run with ``--record`` gave the same figures and wrote them to ``runs/signoff.csv``. Its
only failure was the pending row that had been added for the record check, which is removed; every
other check that did not pass stands on a pending row (SIGNOFF FAIL on that run for the row alone).

The functional workload is the larger at the slice and sizes its grid. Both power figures rest on
the SRAM power of the specification and the kit's typical-only SRAM views, so they and the drops
are estimates. Taken at 1.25 times that power, the slice's drop is 0.59%, within its 0.6% share.
The project's scripts on slice 10: scan shift through all 16 chains (327 to 331 flops) PASS, the
four-state run PASS (ports open after 129 cycles), SLVT 3.50% of cells, utilization 56.3%.

Setup is the best of any routed slice (slice 6: -50.8 ps on 151 endpoints). The markers, DRC and
LVS shorts all lie where the state SRAM pairs' pin channels open north and south, where the
narrow fields' wiring now meets the SRAMs' data pins (design review T19).

A ``make`` of the slice's layout picture later rebuilt the slice's stages from global placement
to the tree on the present scripts and was stopped at global route; those databases are not slice
10's and were not used.
