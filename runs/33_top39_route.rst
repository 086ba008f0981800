Top 39: the changed core port through global route
==================================================

Top 39 is the first top whose route stage ran to its end on the changed core port (run records 29
and 30). It was built from synthesis on main at 6885144, with the tree stage's electrical repair
of 4bbde5a added before the tree ran, on the views of slice 14 with its third ECO, with eight
threads. The route stage ran on 4bbde5a. It wrote its database and then stopped on a missing
congestion report, which the router writes only when a route leaves congestion; ac99eb1 reads
the missing file as no congestion and changes nothing before it. Timing is at SS for setup and FF
for hold.

Electrical repair after the tree
--------------------------------

Top 38's tree database, read on placement estimates, held 10,752 pins over the 320 ps slew limit
against 9,937 after placement. 272 of the new ones were scan inputs (up to 1.4 ns), since the tree
stage orders the chains again by clock arrival, and the worst path after the tree ran through an
AND4 input at 407 ps. Nothing repairs slew between the placement stage and the route, and top
38's first electrical repair on the route took 35 minutes for 1,016 nets (a probe with
``repair_design -verbose`` on its tree database; the run itself had ended with the session before
the repair reported).

The tree stage now repairs slew and capacitance after the scan order, with the flight nets held as
the placement stage left them (4bbde5a). In top 39 it buffered 235 nets, and the route's first
electrical repair found 776.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 38
     - Top 39
   * - Setup after placement (ps, TNS ns)
     - +0.7, 0
     - -3.5, -0.01
   * - Setup after the tree (ps, TNS ns)
     - -58.0, -0.18
     - -54.2, -0.14
   * - Hold after the tree (ps, TNS ns)
     - -17.7, -0.13
     - -19.2, -0.16
   * - First global route
     - 0 overflow, 2,203,257 um
     - 0 overflow, 2,164,545 um, 20 min 41 s
   * - Route round 1: electrical, setup, hold repair
     - 1,016 nets (probe); -27.6 ps after setup repair; 3,561 hold endpoints
     - 776 nets, 1,054 buffers; +0.3 ps after setup repair; hold -53.0 to -7.2 ps (181 cells resized, 3 buffers)
   * - After round 1's legalization and reroute
     - not reached
     - -129.6 ps, 1,118 slew pins
   * - Route round 2
     - not reached
     - 128 nets, 170 buffers; -57.0 to +0.4 ps by setup repair; hold 224 endpoints, -11.6 ps
   * - After the route stage (ps, TNS ns)
     - not reached
     - setup -62.0, -0.55; hold -14.0, -0.36; 222 slew pins
   * - Congested edges after the route stage
     - not reached
     - 0 (no congestion report written)
   * - Design area after the route stage
     - not reached
     - 96,348 um2 of cells, 79% of the placeable area

Gate 1 of the top asks for no overflow and at most 47 ps of negative slack at the global route.
Top 39 meets the first and misses the second by 15 ps. After the tree, setup misses 5% of the
period by 7 ps and hold at FF is not met, so gate 2 is missed too.

Where the rounds lose
---------------------

Each round's repairs bring setup to zero on the route's own parasitics, and each legalization and
reroute takes it back. Round 1 read -129.6 ps after its reroute with 1,118 pins over the slew
limit, and the electrical repair of round 2 alone took that to -57.0 ps with 16 failing endpoints.
So the loss of a round lies mainly in the nets that the reroute makes longer than the repair
assumed, which then miss slew. Round 2 ended at -62.0 ps with 222 slew pins left, since its
reroute is the stage's last. The hold repair of each round took most of the time (about 50
minutes in round 1, for 2,707 endpoints with GR parasitics) and mended hold mainly by resizing.

The stage's last reroute leaves 222 pins over the slew limit, and the worst of them, up to 802 ps,
are on flight nets that also feed logic. ``flight_net_4767`` runs from a BUFx6f flight repeater
at (55, 384) um to the next repeater and to 17 AO222 and AO21 gates of a core port at x = 2 to 6 um,
y = 283 to 294 um, with 45.9 fF of wire. The placement stage holds every net of a flight repeater
from its first electrical repair and repairs them on the resistance of M6 and M7, which such a
branch to the port's gates does not use. A fresh global route of the stage's database in a probe
session read -166.2 ps and 947 slew pins, against the stage's own -62.0 ps and 222, so the timing
at this stage also depends on the router's choices for these nets.

The worst paths after the stage end at clock gates:

.. code-block:: text

    u_slice1/rsp_east_slot[0] -> g_port[6].u_port.u_out_gate.u_cell/ENA       -62.0 ps
    g_lane_stage[3].data[71]  -> g_port[1].u_port.g_slot[12].u_gate.u_cell    -58.0 ps
    u_slice1                  -> (register)                                   -42.5 ps
    g_lane_stage[3].data[71]  -> g_port[1].u_port.g_slot[14].u_gate.u_cell    -37.0 ps

Port 6's output gate takes its clock at the port's region buffer (607 ps after the edge at SS),
ahead of the registers behind it, and its setup time at SS is 75.3 ps. The path from slice 1's
east lane spends 346 ps in a flight repeater, two wire buffers and an XNOR at the end of a long
wire, and 258 ps in the slot compare and the enable's buffers. A gate clocked nearer its registers'
arrival would give the enable that difference back. Of the 166 clock gates, 116 drive two levels
of clock buffers and 50 drive three (the head and second-entry gates of each port, 81 or 82
registers each). The worst hold endpoints are slot data of port 6 fed from slice 2 (-14.0
ps).

Detailed route
--------------

The detailed route started at 07:54 on the route stage's database, alone with ten threads (a
27.7 GB peak) beside top 40's placement and route at four. Markers after each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Markers
     - 110,759
     - 44,286
     - 38,915
     - 9,425
     - 4,505
     - 2,818
   * - Minutes
     - 35.8
     - 40.5
     - 28.2
     - 21.0
     - 14.6
     - 10.1

After iteration 0 most markers were on M2 and M3: eolKeepOut 26,595 and 9,726, shorts 8,593 and
7,225. Top 35, on top 33's route with 4 congested edges, had 119,698 after its first iteration and
67,473 at 70% of its second.

What failed or was not run
--------------------------

- Gate 1's slack (-62.0 ps against -47 ps) and gate 2 (setup -54.2 ps, hold -19.2 ps after the
  tree) are missed.
- The stage's last reroute leaves 222 pins over the slew limit for the detailed route.
- No signoff run on top 39 at this stage.

The picture ``qm_top_placed.png`` is top 39 after its route stage, drawn by ``flow/picture.tcl``.
