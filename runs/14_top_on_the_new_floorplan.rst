Global route of the top on the new floorplan
============================================

Top 14 is the top on the floorplan of the sixth review: each core port held in a region beside its
slice through global placement, strips of 14.9 um (die 149.84 um by 761.67 um), every scan port on
the north edge, on the abstract and timing views of the routed slice 5. It was placed and globally
routed as a probe (five extra iterations, congestion allowed), and its timing read from the global
route's parasitics. Slice 6 is the slice with its north pins moved off the straps and its clock tree
held to 55 ps at SS. Timing is at SS for setup and FF for hold.

Placement
---------

The first placement with the regions diverged twice before it settled. Timing-driven placement kept
its buffers, which belong to no region, and the lane decoders beside the slice pins stayed outside
every region; both crowded the rows left free, and the wire length grew fivefold before the placer
stopped (``GPL-0305``). Timing-driven placement now only estimates its buffers where regions exist,
and a cell beside a slice pin joins its port. With repair's 8,814 repeaters the legalizer then could
not place a port's registers in its region, at 53% use, so the regions are released before repair.

.. code-block:: text

    region core_port0: 5645 instances, 1044 um2 in 0.5 0.6 13.9 169.6 (46%)
    north strip logic kept out of the port regions: 7852 instances
    [INFO RSZ-0038] Inserted 8814 buffers in 2242 nets.

The floorplan check passes on the placed top 14 (every scan port on the north edge, no pin under a
strap of its layer, 39.7% use of the core beside the slices):

.. code-block:: text

    check_floorplan qm_top: 0 failures

Global route
------------

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1234906        670045           54.26%             0 /  4 / 1452
    M4              947480        283641           29.94%             3 /  2 / 942
    M5              935654        487754           52.13%             0 /  4 / 1012
    M6             1205956        260715           21.62%             8 /  1 / 12167
    M7             2222579        999612           44.98%             2 /  4 / 825
    Total          7483546       2963748           39.60%            15 / 16 / 16409
    [INFO GRT-0018] Total wirelength: 1926292 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 13
     - Top 14
   * - overflow after five extra iterations
     - 382,113
     - 16,409
   * - M7 use
     - 78%
     - 45%
   * - wire length
     - 3,146,931 um
     - 1,926,292 um
   * - local (port) wire on M7
     - 349 mm
     - 75 mm

Three quarters of what remains is M6 within 15 um of the slices' side edges, in the rows of the
side pins (y = 50 to 105 um of each slice, most at 75 to 90 um): the turns from M7 onto the M4 pins,
which place_pins packed into the middle of the band. The M3 and M5 overflow lies in the strips
beside slices 1 to 3.

.. list-table:: Vertical wires per side against derated free tracks (strip M3, M5, M7 and M7 over the slice half, 1,518 to 1,530 in all)
   :header-rows: 1

   * - Cut
     - West: used, fill
     - East: used, fill
     - Of which the port's own wiring, west
   * - through slice 0
     - 872, 57%
     - 811, 53%
     - 426
   * - through slice 1
     - 1,243, 82%
     - 1,171, 77%
     - 453
   * - through slice 2
     - 1,301, 85%
     - 1,387, 91%
     - 497
   * - channel between slices 2 and 3
     - 812, 53%
     - 837, 55%
     - 189
   * - through slice 3
     - 876, 57%
     - 959, 63%
     - 449

The buses, north nets and scan fit the budget at every cut (about 800 wires per side at most).
The cuts through the slices miss the 70% budget because of each port's own vertical wiring, 430 to
500 tracks, most of it on the strip's M3, which it overfills (288 to 364 of 345 to 352 tracks).
A port 12.3 um wide and 169 um tall wires its slots and selects along its length.

Timing
------

.. code-block:: text

    worst slack max -419.95
    tns max -107771.81
    worst slack min -16.17
    violating endpoints: 968

.. list-table:: Worst path groups at the global route (SS)
   :header-rows: 1

   * - Slack (ps)
     - Endpoints
     - Path
   * - -419.9
     - 12
     - wake store 1 read to the wake landing register of a far port
   * - -370.7
     - 45
     - slice 3's west lane valid to port 0's reorder head
   * - -300.7
     - 33
     - a port's wake landing valid, through the wake store, back to its landing register
   * - -288.8
     - 36
     - wake store read to its own shift registers (logic drawn towards the ports)
   * - -281.1
     - 30
     - slice 0's east lane valid to port 7's reorder head

Placed with the ports floating (top 13), the same paths met within 65 ps because the placer spread
each port between its pins and the far slices. Held beside their slices, the ports expose flights of
up to 700 um, from the north strip's wake store to ports 0 and 4 and from slices 0 and 3 to the
ports at the other end, each with logic at both ends. The placement estimate, with every wire at
M2 and M3 resistance, read -651.5 ps.

A what-if probe removed every M6 strap from the side-pin rows of the placed top 14 (104 straps,
about 40% of the slices' M6 straps, without regard to IR) and routed it again. The overflow fell
only from 16,409 to 13,965 (M6 from 12,167 to 10,844), so the straps are not what blocks the turns:
the pins crowd the middle of the band, and the turns of a whole side meet within 15 um of the edge.

What follows
------------

- Register stages in the channels for the flights longer than two slice heights (lanes, wake
  delivery, drain status, configuration read), as the plan allows within the 12-cycle pop latency.
- The slices' side pins spread over the whole edge and ordered like the bus tracks, for the M6
  turns; thinning the M6 straps is not enough (the what-if above).
- Narrower ports or more room for them (wider strips from narrower slices, or the reorder slots in
  the channel rows), for the strips' M3.

The top was not taken further than this probe and its clock tree stage (see the run table). Not
run: detailed routing, extraction and sign-off of the top.

The designed clock tree
-----------------------

The tree of the plan was built on top 14 (trunk, spines with taps and repeaters, a root per port
region, channel row and north strip, the tree builder's trees from each root and clock gate, slice
feeds and balance). Each root's registers and each slice (pin arrival plus 336 ps of insertion)
met within 15 ps after five passes:

.. code-block:: text

    balance pass 1: target 673.4 ps; north 421.6 core_port0 410.7 core_port1 344.6 ... channel1 206.1 ...
                    u_slice0 593.3 u_slice1 498.5 u_slice2 600.1 u_slice3 673.4
    balance pass 5: target 763.8 ps; north 749.6 core_port0 759.9 core_port1 748.5 ... channel2 761.5 ...
                    u_slice0 761.7 u_slice1 763.4 u_slice2 750.3 u_slice3 763.8
    clock balance: core_port1 takes 24 delay buffers
    clock slew round 7: 0 nets above 55 ps at SS, 0 drivers grown, 0 nets cut

The slices set the target: slice 3's pin is reached at about 340 ps and its own tree adds 336 ps,
while a port's tree takes 340 to 420 ps, so every port root carries 20 to 24 delay buffers (about
330 ps). The balance holds for the means of the roots, not for each register: the trees behind the
ports' clock gates are built as nets of their own, and the tree builder does not balance them with
the gates' siblings, so the latest port register is clocked at 1,022 ps.

.. code-block:: text

    Clock clk
    1022.21 source latency bus_slot[25]$_DFF_P_/CLK ^
    -375.02 target latency u_slice3/clk ^

After the tree and its repair the placement estimate reads setup -776.6 ps (the wake flights of the
placed top, now with 5% OCV on a 760 ps tree) and hold -67.7 ps after 2,770 hold buffers. Both
miss the issue's bar for starting detailed routing. What the tree needs next: the gated subtrees
balanced with their siblings (built in one call per root, or padded per gate), and less insertion
in the slice, whose 336 ps sets the whole top's latency.
