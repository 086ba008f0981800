Slice 14's third ECO
====================

Slice 14 (``qm_slice``) signed off to OPEN after its second ECO (run record 25), with 22 router
markers and 6 LVS shorts, and hold at FF 0.2 ps above zero at one delayed port register, below the
6 ps that the slice keeps for flat timing. This run repeats the ECO stage on the same routed
database (``10_detail_route.odb`` and its SPEF, from bc61dcb) with the stage of 7a8ab66, then the
final stage, the GDS and the three timing views from that commit. ``signoff run --record`` ran on
c5ea6a4, which differs from 7a8ab66 only in ``signoff/pending``. Timing is at SS for setup and FF for
hold.

Causes
------

We read the second ECO's databases before changing the stage.

- The 16 markers at state SRAM 2 are on the nets of 9 BUFx3 buffers that the ECO's
  ``repair_design`` put on the SRAM's write data (and 10 more on the write data of state SRAMs 0
  and 1). The drivers are AO21x1 and AO32x1 cells (LVT) in the pipeline at x = 53 to 58 um, and the
  pins are on the SRAM's east edge (x = 83.7 um), so each net runs round the SRAM. Where we measured
  them (``wdata_in[0]``, ``[14]`` and ``[38]``), the drivers read 303.6, 316.2 and 325.2 ps of
  slew, against the 304 ps that the repair aims for. The buffers were placed at x = 70.3 to
  72.5 um, west of the SRAM, on the far side from its pins.
- The ECO's incremental global route sees no demand from the nets that keep their wires. A probe in
  a fresh session that moved two of these buffers by a site and routed them again reported a total
  demand of 146 for the whole slice in its congestion report, with or without the routing stage's 15% reserve, and a full
  ``global_route`` there routed only the 705 nets without wires. The new nets therefore took the
  shortest way round the SRAM, through the gcells at its edges: ``net8164`` has its M4 guide at
  y = 73.5 to 74.1 um under the south edge, and ``net8173`` runs up the gcell column at
  x = 74.7 to 75.2 um and comes down on M5 over the east edge to its pin. The routing stage had
  taken the same signals 5 to 8 um away from the SRAM (``macro_wdata[8]`` along y = 67.6 to 70.7 um
  and up x = 90.7 um).
- The wires of the 179 nets near the routing stage's 7 markers were destroyed and drawn again on
  their old guides. Six of those markers came back on the same nets at the same places, and
  ``net3677`` gained a second short into state SRAM 0 at y = 99.6 um.
- The worst hold path ran from ``rsp_east_status[0]`` into the SI pin of
  ``g_queue[7].u_queue.credit``, whose clock comes through the port delay buffer
  ``eco_port_clock_48211`` on a leaf net of six registers in queues 4 to 7. The ECO times that leaf
  net without wires. Timed on the repaired database with the routing stage's parasitics, the 29
  delayed registers read up to 7 ps more hold slack than after the ECO's route (``credit`` 5.2
  against 0.2 ps).

Fix
---

The stage changed in three ways (7a8ab66):

- Before the electrical repair, every RVT or LVT combinational driver of a pin within 5% of the
  slew limit is swapped to its SLVT flavour. The flavours differ only in their implant layers, so the cell keeps
  its footprint and its nets keep their wires. Registers keep their flavour.
- Registers behind a port delay buffer get a delay cell when their hold slack is under the margin
  plus a guard of 8 ps (``eco_port_clock_hold_guard``), where setup has 100 ps to spare.
- The rip-up near the routing stage's markers is gone.

The stage's own lines:

.. code-block:: text

    eco routed: setup -4.0 ps, hold -11.1 ps, 85 slew violations, clock slew 126.6 ps at SS (9 nets above 60 ps)
    eco threshold swaps: 15 drivers near the slew limit
    eco slew: 11 loads within 5% of the limit get a buffer on 3 nets
    eco port registers: 962, mean clock arrival 313.2 ps at SS, 29 early ones get a delay buffer on 10 leaf nets, 0 keep their clock
    eco hold: 7 endpoints under the margin get a delay cell
    eco cells: 241 added, 0 removed, 3 resized, 1 existing cells moved, 27804 locked
    eco nets to route again: 248 lose their wires (10 clock nets), 241 are new, 29238 in all
    eco repaired: setup 8.6 ps, hold 2.8 ps, 0 slew violations, clock slew 126.6 ps at SS (9 nets above 60 ps)
    eco routing, attempt 2: markers after each iteration: 2490 481 389 16 10 9 9 4 4

``repair_design`` now found 10 slew violations and inserted 8 buffers, on high-fanout nets in the
pipelines, against 33 and 29 in the second ECO. No new cell drives an SRAM pin. The first routing
session stopped on ``DRT-1231`` at the SE pin of ``g_pipe[0].u_pipe.other_s3_update[44]`` again,
and the second session routed.

The final stage, the GDS and the views followed, then ``signoff run --record``:

.. code-block:: text

    OPEN  routing      4 of 8 items passed, 1365 s
            fail rules/Short/M4: 2 in .../routing/violations.txt: VSS and net3677 at 16.215 100.764 um, inst:g_state[0].u_state.u_macro and net3677 at 16.189 100.764 um
            fail shorts: 1 shorts: VSS to net3677 on M4 at 16.140 100.764 um
    OPEN  lvs          6 of 7 items passed, 120 s
            fail shorts: 1 shorts: VSS to net3677
    SIGNOFF OPEN qm_slice (not signed off): 25 passed; open: routing, lvs

Its figures replace the second ECO's in ``runs/signoff.csv``. The BIST workload (71.07 mW, 0.35% drop),
the project's scan shift (16 chains of 327 to 331 flops, 790 cycles) and its four-state run pass on
the final database. They ran on c5ea6a4 after the sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second ECO (run record 25)
     - Third ECO
   * - setup at SS, TT, FF (ps)
     - +5.2, +74.2, +107.9
     - +5.4, +74.2, +108.0
   * - hold at SS, TT, FF (ps)
     - +10.4, +6.6, +0.2
     - +10.2, +9.7, +2.8
   * - slew pins over 320 ps
     - 0 (worst 317.5 ps at SS)
     - 0 (worst 303.8 ps at SS)
   * - port skew at SS, TT, FF (ps, limit 46.9)
     - 45.1, 37.6, 33.3 (0 over)
     - 45.3, 37.7, 33.4 (0 over)
   * - clock slew at TT (ps, limit 60)
     - 52.7
     - 49.2
   * - router markers in sign-off's routing check
     - 22
     - 4
   * - LVS shorts
     - 6
     - 1
   * - cell area
     - 4,336.3 um2
     - 4,334.2 um2
   * - wire length
     - 364,934 um
     - 365,115 um
   * - power, functional and BIST workload
     - 75.72, 71.08 mW
     - 75.72, 71.07 mW
   * - static IR drop (VDD, VSS)
     - 0.35%, 0.31%
     - 0.35%, 0.31%

No marker is left at state SRAM 2. The four that remain are on nets where the routing stage had
already left markers at the same SRAM edges, and the ECO did not touch them:

- ``net3677``, a placement buffer's net to 17 gates, runs an M4 jog into state SRAM 0's east edge
  (x = 16.1 to 16.3 um, y = 100.76 um) and shorts to the macro's VSS pin there. This is the LVS
  short. The routing stage had the same short at y = 103.06 um.
- ``g_state[1].u_state.rdata[55]`` on M4 at state SRAM 1's west edge (26.45, 82.52 um) and
  ``g_state[0].u_state.rdata[30]`` on M3 below state SRAM 1's south edge (27.62, 75.35 um) are
  spacing markers to the macro.

The hold at ``g_queue[7].u_queue.credit`` now meets the margin, and the worst hold path at FF is
``rsp_east_token[32]`` into the SI pin of ``g_pipe[1].u_pipe.s1_core[0]`` (+2.8 ps), through the
slew buffer ``eco_slew_2``. That endpoint is a load of a net that the ECO cuts and times without
wires, as at the delayed registers, which most likely left the hold repair reading it above the
margin. We did not read the ECO's own figure for it. The next four endpoints in sign-off's FF report read 5.6 to 5.9 ps, as
they did after the second ECO (5.5 to 5.7 ps).

Stage times at 4 threads: the ECO's repair took about 3 minutes, its first routing session 9 minutes
until ``DRT-1231``, and its second 71 minutes (68 of them in detailed routing), 85 minutes in all.
The final stage took 75 s, the GDS 6 s and the three views 100 s. The full ``signoff run`` at
``-j 4`` took 27 minutes, and the BIST workload 11.

What was not run
----------------

The 6 ps hold margin for flat timing is still missed at five endpoints at FF (+2.8 to +5.9 ps), so
flat timing of the hierarchy may read a miss there. The next round should hold the loads of the
slew buffers to the same guard as the delayed registers, and allow for the wires of the hold
buffers' nets, which the hold repair also times without wires. The routing stage's own markers at
state SRAMs 0 and 1 need a change at or before that stage, since the ECO's router leaves them
where they were. We did not change the ECO's incremental global route, which still routes new nets
as if no other net were there. Flat timing was not run, and the top was not rebuilt on these
views.
