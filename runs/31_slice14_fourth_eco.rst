Slice 14's fourth ECO
=====================

Slice 14 (``qm_slice``) signed off to OPEN after its third ECO (run record 27), with 4 router
markers and 1 LVS short at the edges of state SRAMs 0 and 1, all on nets where the routing stage
had left its own markers. Hold at FF was +2.8 ps at the scan load of a slew buffer and 5.6 to
5.9 ps at four more endpoints, under the 6 ps that the slice keeps for flat timing. This run
repeats the ECO stage on the same routed database (``10_detail_route.odb`` and its SPEF, from
bc61dcb) with the stage of 88f7b8c, then the final stage, the GDS, the three timing views and the mode
constraints from that commit. ``signoff run --record`` ran on f2b0b1f, which differs from 88f7b8c
only in ``signoff/pending``. Timing is at SS for setup and FF for hold.

Causes
------

We read copies of the third ECO's databases and ran short probes on them before changing the
stage.

- A fresh session's global router leaves out every net that has wires. With the routed database
  loaded, ``global_route -start_incremental`` found no net to route ("Minimum degree:
  2147483647") and its report gave a demand of 0 on every layer. In the third ECO's repair
  database, 284 old nets had lost their wires, and 69 of them still had the routing stage's
  guides after ``-end_incremental``. A net whose wires are destroyed, or whose pin is disconnected
  and connected again, is not routed again ("rerouting 0 nets").
- The marker nets therefore kept the routing stage's guides, and both routers stayed on them.
  ``net3677`` had its M5 guide in the gcell column at x = 15.96 to 16.53 um, of which 0.17 um lies
  east of state SRAM 0's edge (16.36 um), and had to turn onto M4 at y = 106.3 um inside that
  column. Its wire came down M5 at x = 16.14 um, over the SRAM, and jogged east on M4 through the
  SRAM's M4 obstruction and VSS pins, at y = 103.06 um in the routing stage and at 100.76 um in
  the ECO. ``rdata[30]`` ran on M4 through the gcell row at y = 75.24 to 75.81 um, which state
  SRAM 1's south edge (75.36 um) cuts, and ``rdata[55]`` down the M5 column beside SRAM 1's pins.
- A full ``global_route`` in such a session routes exactly the nets without wires and keeps the
  guides of every other net. With the marker nets' wires destroyed it routed those 6 nets, and with
  a macro extension of one gcell their guides left the SRAM edges: ``net3677`` rises on M3 at
  x = 18.24 to 18.81 um and crosses above the SRAM, ``rdata[30]`` and ``rdata[55]`` turn in the
  middle of the channel. The other nets' wires are still not seen as demand, and we found no way to
  give the router that demand (``read_guides`` of the other nets' guides left the demand of the
  6 nets alone, and region adjustments did not change their routes).
- The slew buffer ``eco_slew_28185`` cuts the net from ``rsp_east_token[32]`` to the SI pin of
  ``g_pipe[1].u_pipe.s1_core[0]``. After the cut, the driver's side kept the routing stage's
  extraction of the whole net, and the buffer's side had none (``STA-1651 ... s1_core[0] not
  connected to net _00662_``). In the ECO's view the flop drove 21.3 fF with 118 ps of slew and
  the buffer 0.6 fF, so the path read +32.4 ps of hold. Once routed the flop drives 1.6 fF and the
  buffer 10.3 fF, and the path reads +2.8 ps.
- The other four endpoints (5.6 to 5.9 ps in sign-off) read 6.03 to 6.12 ps in the ECO's view on
  nets that the ECO does not touch, just above the margin at which ``repair_timing -hold``
  stops. ``g_queue[4].u_queue.g_entry[2].data[51]`` read 16.1 ps there and 5.8 ps in sign-off.

Fix
---

The stage changed in four ways (128a7d2 and 88f7b8c):

- The signal nets named in the routing stage's markers (``10_route_drc.rpt``) lose their wires
  after the repair.
- The incremental global route is replaced by a full ``global_route``, which routes every net
  without wires: the new ones, those whose pins or cells changed, and the marker nets. Each SRAM
  is widened by one gcell for it (``eco_macro_extension``).
- Every net that the electrical repair, the slew buffers or the port delay buffers cut gets
  placement estimates before the timing repair (``est::estimate_parasitic_net``). In a probe the
  slew buffer's load then read +1.0 ps of hold, against +2.8 ps once routed, and the hold repair
  mended it. Placement estimates under the whole extraction had stopped ``repair_design`` with
  ``EST-0104``.
- The hold repair and the hold delay cells aim 1 ps above the margin (``eco_hold_guard``).

The stage's own lines:

.. code-block:: text

    eco routed: setup -4.0 ps, hold -11.1 ps, 85 slew violations, clock slew 126.6 ps at SS (9 nets above 60 ps)
    eco threshold swaps: 15 drivers near the slew limit
    eco slew: 11 loads within 5% of the limit get a buffer on 3 nets
    eco port registers: 962, mean clock arrival 313.2 ps at SS, 29 early ones get a delay buffer on 10 leaf nets, 0 keep their clock
    eco cut nets: 41 get placement estimates
    [INFO RSZ-0046] Found 313 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 306 hold buffers.
    eco hold: 6 endpoints under the margin get a delay cell
    eco cells: 333 added, 0 removed, 3 resized, 1 existing cells moved, 27804 locked
    eco nets to route again: 341 lose their wires (10 clock nets), 333 are new, 29330 in all
    eco routing markers: 6 signal nets in the routing stage's markers lose their wires
    eco routing, attempt 2: markers after each iteration: 2203 419 369 14 5 5 1 1 1
    eco repaired: setup -15.0 ps, hold 4.4 ps, 21 slew violations, clock slew 126.6 ps at SS (9 nets above 60 ps)

The first routing session stopped on ``DRT-1231`` at the SE pin of
``g_pipe[0].u_pipe.other_s3_update[44]`` again, and the second session routed. Sign-off then gave:

.. code-block:: text

    FAIL  electrical   10 of 19 items passed, 1202 s
            fail slew/func/SS: 21 pins over; worst _23980_/B2 0.3547 ns (at most 0.32), _23926_/A1 0.3547 ns (at most 0.32)
    FAIL  slack        52 of 54 items passed, 1204 s
            fail setup/func/SS: -0.015024 ns (at least 0), g_pipe[1].u_pipe.s2_select[0]$_DFF_P_/QN to g_pipe[0].u_pipe.other_s3_update[52]$_DFF_P_/D; 3 of 11552 endpoints miss, by 0.03603 ns in all
    OPEN  routing      5 of 6 items passed, 1321 s
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: eco_slew_net_28167 and inst:g_state[2].u_state.u_macro at 83.613 77.196 um
    SIGNOFF FAIL qm_slice (not signed off): 24 passed; failed: slack, electrical; open: routing

LVS passed with no short. Its figures replace the third ECO's in ``runs/signoff.csv``. The BIST
workload (71.08 mW, 0.35% drop), the project's scan shift (16 chains of 327 to 331 flops, 790
cycles) and its four-state run pass on the final database. They ran on f2b0b1f after the
sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third ECO (run record 27)
     - Fourth ECO
   * - setup at SS, TT, FF (ps)
     - +5.4, +74.2, +108.0
     - -15.0 (3 endpoints, TNS -36.0 ps), +73.9, +107.6
   * - hold at SS, TT, FF (ps)
     - +10.2, +9.7, +2.8
     - +9.9, +11.7, +5.6
   * - endpoints under the 6 ps hold margin at FF
     - 5
     - 1
   * - slew pins over 320 ps
     - 0 (worst 303.8 ps at SS)
     - 21 (worst 354.7 ps at SS, 362.6 ps at FF)
   * - port skew at SS, TT, FF (ps, limit 46.9)
     - 45.3, 37.7, 33.4 (0 over)
     - 44.7, 37.1, 32.8 (0 over)
   * - clock slew at TT (ps, limit 60)
     - 49.2
     - 49.2
   * - router markers in sign-off's routing check
     - 4
     - 1
   * - LVS shorts
     - 1
     - 0
   * - cell area
     - 4,334.2 um2
     - 4,340.9 um2
   * - wire length
     - 365,115 um
     - 365,581 um
   * - power, functional and BIST workload
     - 75.72, 71.07 mW
     - 75.73, 71.08 mW
   * - static IR drop (VDD, VSS)
     - 0.35%, 0.31%
     - 0.35%, 0.31%

The four markers at state SRAMs 0 and 1 and the LVS short are gone. The one marker left is new:
a slew buffer's net, ``eco_slew_net_28167``, meets state SRAM 2's M4 obstruction at its pin edge
(83.61, 77.20 um). The slew buffer's scan load at ``g_pipe[1].u_pipe.s1_core[0]`` is no longer
among the five worst hold endpoints at FF.

Setup and slew got worse on one net. The setup repair grew ``place3366`` from BUFx5 to BUFx6f, as
in the third ECO, so its input net ``net3367`` (a BUFx10 to 55 loads) lost its wires. The full
global route with the widened SRAMs gave it 649 um of guides against 415 um, and its wire grew
from 161 to 205 um. Its far loads now see 355 to 363 ps of slew, and the worst setup path runs
through it (``place3366`` takes 191.5 ps at SS in the stage's report). ``place3366`` stands 5 um
below token SRAM 1, which the macro extension widens too. We did not separate the share of the
extension from that of a route that sees no other net's wires. The hold margin is now missed at one endpoint,
``g_queue[7].u_queue.g_entry[0].data[0]`` (+5.6 ps at FF), and the next reads +6.5 ps.

Stage times at 4 threads: the ECO's repair took about 3 minutes, its first routing session 14
minutes until ``DRT-1231``, and its second 75 minutes (73 of them in detailed routing), 93
minutes in all. The final stage took 96 s, the GDS 9 s, the three views 95 s and the mode
constraints 40 s. The full ``signoff run --record`` at ``-j 4`` took 35 minutes, and the BIST
workload 11.

What failed or was not run
--------------------------

Slack and electrical fail, and routing stays open, so the slice is further from sign-off than
after the third ECO, whose database stays the best one. The next round should keep the new
guides for the marker nets and leave every other net's route as the third ECO gave it: the
macro extension should cover only the marker nets' route, or the state SRAMs alone, since
``set_macro_extension`` applies to every macro of the route. The new marker at state SRAM 2
needs its own look. The other nets' wires are still not seen as demand by the ECO's global
route. Flat timing was not run, and the top was not rebuilt on these views.
