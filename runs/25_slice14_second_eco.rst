Slice 14's second ECO
=====================

Slice 14 (``qm_slice``, 110 um wide) had signed off to OPEN with five small misses after its first
ECO (run record 24). This run repeats the ECO stage on the same routed database
(``10_detail_route.odb`` and its SPEF, from bc61dcb) with a rewritten stage, then the final stage,
the GDS, the three timing views and ``signoff run``. The ECO, final stage, GDS, views and the first
full sign-off ran on afa9929. The later runs differ from it only in ``signoff/pending`` and the
documents: the check of the changed rows ran on 31000a0, the BIST workload, scan shift and
four-state run on 7be6c3b, and the full run with ``--record`` on 55d62bd. Timing is at SS for setup
and at every corner for hold.

Causes
------

We read the first ECO's log and sign-off's paths before changing the stage:

- Hold at ``config_data[20]`` (-2.3 ps at SS) stayed because ``repair_timing -hold`` times a split
  net without wires. The input buffer of ``cfg_wdata[20]`` drives 21 fF of wire into the flop, and
  a hold buffer there looks faster than the wire it replaces, so every round left the endpoint at
  -2.827 ps. Its setup slack is 181 ps, so setup was not what stopped it.
- The three slew pins (``rsp_east_token[37]`` SI, ``token_wdata[49]`` and ``[50]`` SE) are far
  loads on long wires. ``repair_design`` judges a net by its driver and left them at 320.8 to
  321.7 ps in the ECO's own session, with a 5% slew margin as well as without one.
- The 26 port registers under the skew bound are the side queues' head and credit registers,
  ``rsp_east_valid`` and ``u_wake_fifo.occupied[0]``, on seven leaf nets of the register tree. The
  setup miss from ``wake_ready`` (-1.9 ps) ends at ``occupied[0]``, whose clock came 54 ps before the
  mean, so both misses have one cause. Paths out of those registers had at least 54.6 ps of setup
  slack at SS, and paths into them at least 13.5 ps of hold at FF.
- The router markers lie where wiring meets the state SRAMs' edges. The routing stage had left 7 at
  the same places, and the first ECO's router patched the old wires there.

Fix
---

The ECO stage gained four steps, set in ``flow/config/qm_slice.tcl``, and ``eco_threads`` is now 4:

- electrical repair with ``-slew_margin 5``, then a BUFx4 beside the driver of every load that is
  still within 5% of the 320 ps limit, one for each net;
- a BUFx2 delay buffer on each leaf net ahead of the port registers whose latency at SS lies less
  than 5 ps inside the bound. Latencies and mean come from the sign-off helper that the SDC
  sources, and a register keeps its clock if its own paths have under 50 ps of setup slack;
- after ``repair_timing -hold``, an HB1xp67 beside each endpoint still under the hold margin whose
  setup slack is at least 100 ps;
- the signal nets named in the routing stage's markers, or with a route guide within 1 um of one,
  lose their wires before the ECO's global route.

The stage's own lines:

.. code-block:: text

    eco routed: setup -4.0 ps, hold -11.1 ps, 85 slew violations, clock slew 126.6 ps at SS (9 nets above 60 ps)
    eco slew: 11 loads within 5% of the limit get a buffer on 3 nets
    eco port registers: 962, mean clock arrival 313.2 ps at SS, 29 early ones get a delay buffer on 10 leaf nets, 0 keep their clock
    eco hold: 2 endpoints under the margin get a delay cell
    eco cells: 257 added, 0 removed, 5 resized, 1 existing cells moved, 27802 locked
    eco nets to route again: 268 lose their wires (10 clock nets), 257 are new, 29254 in all
    eco routing markers: 7 from the routing stage, 179 nets near them lose their wires
    eco repaired: setup 7.9 ps, hold 0.2 ps, 0 slew violations, clock slew 126.9 ps at SS (9 nets above 60 ps)
    eco routing, attempt 2: markers after each iteration: 3804 639 495 105 82 82 24 22 22

The first routing session stopped again on ``DRT-1231`` at the SE pin of
``g_pipe[0].u_pipe.other_s3_update[44]``, and the stage routed again in its second session, as it
did for the first ECO. Sign-off then gave:

.. code-block:: text

    SIGNOFF FAIL qm_slice (not signed off): 23 passed; failed: slack, clocks, electrical; open: routing, lvs

Slack, clocks and electrical failed only because their pending rows had nothing left under them.
Those rows are removed, and the routing and LVS rows carry the new figures. A run of those five
checks alone then passed slack, clocks and electrical and left routing and LVS open. The BIST
workload (71.08 mW, 0.35% drop), the scan shift (16 chains of 327 to 331 flops, 790 cycles) and
the four-state run pass on the final database. The full run with ``--record`` gave:

.. code-block:: text

    SIGNOFF OPEN qm_slice (not signed off): 25 passed; open: routing, lvs

Its figures replace the first ECO's in ``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First ECO (run record 24)
     - Second ECO
   * - setup at SS, TT, FF (ps)
     - -1.9, +75.0, +108.2
     - +5.2, +74.2, +107.9
   * - hold at SS, TT, FF (ps)
     - -2.3, +9.7, +5.3
     - +10.4, +6.6, +0.2
   * - slew pins over 320 ps
     - 1 at SS (322.5 ps), 2 at FF (321.1 ps)
     - 0 (worst 317.5 ps at SS)
   * - port skew at SS, TT, FF (ps, limit 46.9)
     - 56.9 (26 of 963 over), 44.8, 38.7
     - 45.1, 37.6, 33.3 (0 over)
   * - clock slew at TT (ps, limit 60)
     - 49.2
     - 52.7
   * - router markers in sign-off's routing check
     - 12
     - 22
   * - LVS shorts
     - 1
     - 6
   * - cell area
     - 4,333.8 um2
     - 4,336.3 um2
   * - power, functional and BIST workload
     - 75.71, 71.06 mW
     - 75.72, 71.08 mW
   * - static IR drop (VDD, VSS)
     - 0.35%
     - 0.35%, 0.31%

The worst setup path is now ``wake_ready`` to ``u_wake_fifo.read_select[1]``. The worst hold path
at FF (+0.2 ps) runs from ``rsp_east_status[0]`` into ``g_queue[7].u_queue.credit``, one of the
delayed registers. The ECO times a cut leaf net without wires, so it most likely saw that
register's clock earlier than it is and left the path short of its 6 ps margin.

The routing got worse. 16 of the 22 markers lie on the nets of the wire buffers that the ECO's
electrical repair puts west of state SRAM 2 for its write data (``net8158`` to ``net8173``). Those
nets run round the SRAM's south-west corner (10 markers at x = 74.6 to 75.7 um, y = 74.2 to 75.5 um)
and along its west edge to the pins on its east edge. After either ECO, 18 wire buffers drive
the SRAM's pins, and the first ECO had 3 of their nets among its markers. The rip-up near the routing stage's
markers did not clear those places either, since the markers at state SRAMs 0 and 1 came back on
other nets. We did not separate how much of the change comes from the rip-up and how much from the
extra nets (268 lose their wires against 242). The LVS shorts are 6 of these markers.

Stage times at 4 threads: the ECO's repair took 3 minutes, its first routing session 8 minutes
until ``DRT-1231``, and its second 80 minutes (77 of them in detailed routing). The final stage
took 50 s, the GDS 5 s and each view about 20 s. At ``-j 4`` the full ``signoff run`` took 30
minutes (31 with ``--record``), the five checks alone 13 and the BIST workload 6.

What was not run
----------------

No third ECO was run, so the SRAM 2 buffers and the markers stay open. A next round should keep
the electrical repair's buffers for the state SRAMs' pins on the pin side of the SRAM, and should
drop the rip-up near old markers, which did not help. The hold margin of 6 ps is not met at ``g_queue[7].u_queue.credit`` (+0.2 ps at FF), so the flat timing of the hierarchy may
read a miss there. The top was not rebuilt on these views.
