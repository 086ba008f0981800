Slice 14's fifth ECO
====================

Slice 14's third ECO (run record 27) met setup by 5.4 ps but left 4 router markers and 1 LVS
short at state SRAMs 0 and 1. Its fourth ECO (run record 31) cleared them by routing the marker
nets again with every SRAM widened by a gcell, but the same widened route took every other
changed net, and one of them missed setup by 15.0 ps and the slew limit at 21 pins. This run
repeats the ECO stage on the same routed database (``10_detail_route.odb`` and its SPEF, from
bc61dcb) with the stage of dc8f140, then the final stage, the GDS, the three timing views and the
mode constraints from that commit. The first ``signoff run --record`` ran on dc8f140, and the
second on 9cf9577, which differs from it only in ``signoff/pending`` and ``runs/signoff.csv``.
Timing is at SS for setup and FF for hold.

Causes
------

We compared the routing stage's database with the repair databases of the third and fourth ECOs
and ran short probes of the global router on copies of them.

- Both ECOs made the same repair. The setup repair grew ``place3366`` from BUFx5 to BUFx6f and
  ``place3502`` from BUFx3 to BUFx4 in place, and moved ``rebuffer7889`` by a row. A resized cell
  changes the signature of every net on it, so ``net3367`` (a BUFx10 to 55 loads) lost its wires
  in both. The third ECO's incremental route left it on the routing stage's guides (234 of them)
  and its wire came out at 160.7 um. The fourth ECO's full route gave it 373 guides and 204.7 um.
- The global router routes exactly the nets it is given by ``grt::add_net_to_route``. In a probe
  on the fourth ECO's repair database, a route given only ``net3677`` changed the guides of that
  net alone among the 682 nets without wires. A second route in the same session, given
  ``net3367``, routed ``net3677`` again too, so a session cannot hold one route with widened SRAMs
  and another without.
- The slew buffer's net ``eco_slew_net_28167`` runs from south of state SRAM 2 to a scan pin north
  of it. A route without widening gave it the 15 guides that it had in the third ECO, which routed
  clean. The fourth ECO's widened route gave it 19 guides with an M4 jog at y = 76.4 to 77.0 um
  beside the SRAM's pin edge, and its marker stood at y = 77.2 um.
- Hold at the SI pin of ``g_queue[7].u_queue.g_entry[0].data[0]``, fed straight from the QN of
  ``g_entry[3].data[5]``, read 5.4 ps in the ECO on the routing stage's parasitics and 7.9 ps once
  the port delay buffer ``eco_port_clock_98195`` had cut its register's leaf net and that net had
  placement estimates. Aiming at 7 ps, neither the hold repair nor the delay cells touched it, and
  sign-off read 5.6 ps. The delay cells also read only the first 1,000 endpoints, while 1,584
  endpoints were under the 15 ps that the search covers.

Fix
---

The stage changed in four ways (dc8f140):

- The repair session's global route is given the nets to route: the new ones and those whose pins
  or cells moved (697 nets). Nothing is widened for it.
- A net whose cells were only resized in place loses its wires but keeps the routing stage's
  guides (4 nets: ``net3367``, the output of ``place3366`` and both nets of ``place3502``).
- The 6 signal nets in the routing stage's markers get their guides in each routing session, in a
  route of their own with each SRAM widened by a gcell, before the detailed route.
- Every register on a leaf net that a port delay buffer cuts, on either side of the buffer, is held
  to the 8 ps guard of the delayed registers (114 registers against 29), and the delay cells read
  every endpoint under the search limit.

The stage's own lines:

.. code-block:: text

    eco routed: setup -4.0 ps, hold -11.1 ps, 85 slew violations, clock slew 126.6 ps at SS (9 nets above 60 ps)
    eco threshold swaps: 15 drivers near the slew limit
    eco slew: 11 loads within 5% of the limit get a buffer on 3 nets
    eco port registers: 962, mean clock arrival 313.2 ps at SS, 29 early ones get a delay buffer on 10 leaf nets, 0 keep their clock
    eco cut nets: 41 get placement estimates
    [INFO RSZ-0032] Inserted 306 hold buffers.
    eco hold: 20 endpoints under the margin get a delay cell
    eco cells: 347 added, 0 removed, 3 resized, 1 existing cells moved, 27804 locked
    eco nets to route again: 354 lose their wires (10 clock nets, 4 keep their guides), 347 are new, 29344 in all
    eco routing markers: 6 signal nets in the routing stage's markers lose their wires
    eco global route: 697 nets
    eco routing, attempt 2: markers after each iteration: 2095 422 379 27 8 8 1 1 0
    eco repaired: setup 7.5 ps, hold 4.5 ps, 0 slew violations, clock slew 126.6 ps at SS (9 nets above 60 ps)

The first routing session stopped on ``DRT-1231`` at the SE pin of
``g_pipe[0].u_pipe.other_s3_update[44]`` again, and the second session routed. The ECO's hold
figure is that of its own constraints, in which the inputs read 4.5 ps; sign-off times the ports
against its own budgets.

The first sign-off passed every check on the layout, and failed slack, electrical and routing only
for the rows that ``signoff/pending`` still held for the fourth ECO:

.. code-block:: text

    FAIL  routing      6 of 7 items passed, 886 s
            fail pending/*: nothing fails under the pending row qm_slice:routing: remove the row
    FAIL  electrical   19 of 20 items passed, 897 s
            fail pending/*: nothing fails under the pending row qm_slice:electrical: remove the row
    FAIL  slack        54 of 55 items passed, 898 s
            fail pending/*: nothing fails under the pending row qm_slice:slack: remove the row
    SIGNOFF FAIL qm_slice (not signed off): 24 passed; failed: routing, slack, electrical

With those rows removed, the second run gave:

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 144 s
    PASS  routing      6 of 6 items passed, 837 s
    PASS  electrical   19 of 19 items passed, 1163 s
    PASS  slack        54 of 54 items passed, 1163 s
    SIGNOFF PASS qm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of the first run and replace the fourth ECO's in ``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third ECO (run record 27)
     - Fourth ECO (run record 31)
     - Fifth ECO
   * - setup at SS, TT, FF (ps)
     - +5.4, +74.2, +108.0
     - -15.0 (3 endpoints), +73.9, +107.6
     - +5.6, +74.2, +108.0
   * - hold at SS, TT, FF (ps)
     - +10.2, +9.7, +2.8
     - +9.9, +11.7, +5.6
     - +10.1, +11.4, +6.5
   * - endpoints under the 6 ps hold margin at FF
     - 5
     - 1
     - 0
   * - slew pins over 320 ps
     - 0 (worst 303.8 ps at SS)
     - 21 (worst 354.7 ps at SS)
     - 0 (worst 305.2 ps at SS)
   * - port skew at SS, TT, FF (ps, limit 46.9)
     - 45.3, 37.7, 33.4
     - 44.7, 37.1, 32.8
     - 44.7, 37.1, 32.8
   * - clock slew at TT (ps, limit 60)
     - 49.2
     - 49.2
     - 49.2
   * - router markers in sign-off's routing check
     - 4
     - 1
     - 0
   * - LVS shorts
     - 1
     - 0
     - 0
   * - wire of ``net3367`` (um)
     - 160.7
     - 204.7
     - 159.9
   * - cell area
     - 4,334.2 um2
     - 4,340.9 um2
     - 4,341.7 um2
   * - wire length
     - 365,115 um
     - 365,581 um
     - 365,335 um
   * - power, functional and BIST workload
     - 75.72, 71.07 mW
     - 75.73, 71.08 mW
     - 75.72, 71.08 mW
   * - static IR drop (VDD, VSS)
     - 0.35%, 0.31%
     - 0.35%, 0.31%
     - 0.35%, 0.31%

The worst hold endpoints at FF are now ``g_pipe[1].u_pipe.s1_token[46]``,
``g_queue[7].u_queue.input_entry[17]`` and ``g_pipe[0].u_pipe.s5_update[6]``, at 6.5 ps. The worst
setup path is again ``wake_ready`` into ``u_wake_fifo.read_select[1]`` (+5.6 ps), as in the third
ECO. ``net3677``, whose short the third ECO had left, is 73.2 um long and clear of state SRAM 0.

Stage times at 4 threads: the ECO's repair took about 2 minutes, its first routing session 10
minutes until ``DRT-1231``, and its second 71 minutes, 85 minutes in all. The final stage took
about 95 s, the GDS 10 s, the three views 121 s and the mode constraints 54 s. The two full
``signoff run --record`` at ``-j 4`` took 33 and 34 minutes.

What failed or was not run
--------------------------

The slice passes ``signoff run``, but the design is not signed off: the top is not routed in
detail, and flat timing of the hierarchy, which the 6 ps hold margin serves, was not run. The top
was not rebuilt on these views.

- The first routing session stopped on ``DRT-1231`` again, which cost 10 minutes. We did not look
  for the cause at that pin.
- The stage recipes were run directly on a copy of the routing stage's database (from bc61dcb), not
  by ``make``, and ``make signoff`` from a clean checkout was not run.
- Only cells resized in place keep their nets' guides. A long net on a cell that the legalizer
  moves is still routed afresh, by a global route that sees no other net's wires.
- The placement estimates of a cut leaf net still read hold a few picoseconds above the routed
  figure. The guard covers that, and the estimate itself was not changed.
- The SLVT share was not measured again (``scripts/check_slvt`` reads both levels).

The BIST workload (71.08 mW, 0.35% drop on VDD and 0.31% on VSS), the project's scan shift (16
chains of 327 to 331 flops, 790 cycles) and its four-state run pass on the final database. They
ran on 9cf9577 after the sign-off.
