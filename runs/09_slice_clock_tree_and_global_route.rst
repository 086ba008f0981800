Slice clock tree and global route
=================================

These runs took the placed slice (slice 2) through the clock tree and global routing. Timing is at
SS for setup and FF for hold, with propagated clocks from the clock tree stage on.

Clock tree and hold
-------------------

The stock tree builder put the 16 SRAM clock pins and the 56 clock gates on a tree of their own
and the 5,292 registers on another, balanced by six delay buffers at the root of the register tree.
The register arrivals span 278 to 319 ps at SS. We took the SRAM clock pins off the net before the
tree and first hung each SRAM on its nearest register leaf. The SRAM pin (25 fF, about fifty flop
clock pins) then slowed that leaf, and hold repair met -105 ps at a scan input. Each SRAM now gets a
leaf buffer of its own, driven from the net above the nearest register leaf.

Hold repair was the larger problem::

    [INFO RSZ-0046] Found 4599 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

Two causes were found. The first is the chains. Stitched by location before the tree exists, most
links ran from a register to one on a later leaf, and every such link needed a hold buffer. Each
chain now keeps its registers but visits them from the latest clock arrival to the earliest, after
the tree is built. The second is the input ports, whose minimum input delay of 0 made the repair put
a 130 ps delay cell (HB4xp67 at SS) on ``req_valid``, which then missed setup on the input queue's
clock gate by 24 ps. Every slice input is launched by a register of the top with the same mean
clock arrival, so the slice's constraints now give a minimum input delay of 30 ps, which the top's
timing holds against the slice's views. Hold repair may use only the two smaller delay cells.

.. list-table::
   :header-rows: 1

   * - Clock tree run
     - Setup (ps)
     - Hold (ps)
     - Hold cells
     - Of them on scan links
   * - SRAMs on register leaves, all delay cells
     - -24.4
     - +5.1
     - 2,990 (HB4xp67)
     - not counted
   * - SRAM leaf buffers, HB1/HB2 only, input minimum 30 ps
     - +0.6
     - +4.1
     - 2,850
     - 1,905
   * - scan order by clock arrival
     - +1.7
     - +5.8
     - about 1,560
     - 615

Global route
------------

With the usual derating of a quarter of every layer's tracks, global routing did not converge. After
30 congestion iterations the router began to drop non-default rules net by net and to start again.
Of the overflow, 97% lay in global-routing cells over SRAMs (capacity 0), on horizontal layers. The
SRAMs block M2 to M4, and only M2 and M4 run horizontally, so a horizontal wire has to go round an
SRAM. The nets concerned joined cells in two different pin channels of one token row, such as a
port buffer in the middle channel and a configuration register in the channel west of it::

    net3808: BUFx4_ASAP7_75t_L/Y (55.7, 168.2)  SDFHx1_ASAP7_75t_L/D (29.1, 167.7)

We first moved each token row 4 um away from its die edge, so that a corridor joins the tops of the
pin channels. Overflow after three iterations stayed about the same (2,078 against 2,453 on the old
floorplan, pre-tree, and 1,770 with wider pin channels). Lowering the derating to a sixth let the
router find its way round the SRAMs:

.. list-table::
   :header-rows: 1

   * - Derating
     - Iterations
     - Overflow
     - Wire length (um)
   * - 0.25
     - 3
     - 3,015
     - not read
   * - 0.25
     - 30, then again with rules dropped
     - not converged, stopped
     - not read
   * - 0.15
     - 30
     - 0
     - 489,179
   * - 0.10
     - 30
     - 0
     - 477,679

The flow takes 0.15. The repair after global routing moves cells, and rerouting the changed nets made
one net run round the SRAMs with an ``INVx1`` driving it (621 ps, slew 489 ps). The stage now
repeats repair and incremental routing until a route leaves no slew or setup miss::

    repair round 1: setup -341.9 ps, 28 slew violations
    repair round 2: setup 0.3 ps, 0 slew violations

Global route (slice 3): 0 overflow, setup +0.3 ps, hold +4.25 ps, 56% utilization. The corridor stays
in the floorplan, since it shortens every detour between the pin channels of a row.

Not yet known here: whether the detailed router accepts a derating of 0.15 without violations.
