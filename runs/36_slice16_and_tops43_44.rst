Slice 16, the port budgets' reference register, and tops 43 and 44
===================================================================

Slice 15 failed sign-off on setup at SS (-50.4 ps on port paths into the input queues) and on
the clock skew of its port registers (run record 35), and top 41's tree missed setup by 154.6 ps.
This record covers the causes found for both, the flow changes that follow from them, slice 16
laid out on them, and top 43's tree and first global route. The RTL is that of 356cf40 (run
record 35). Timing is at SS for setup and FF for hold.

The reference register of the port budgets
------------------------------------------

The SDC sets every port budget against ``at_mean_arrival clk``, which picks the register whose
clock arrives nearest the mean, once, when the SDC is read. Every stage after the tree read the
SDC right after loading its database, before any parasitics were in, so the pick was made on a
tree without wires. A probe on slice 15's final database with the flow's loading script:

.. code-block:: text

    no wires:      mean 191.0 ps at SS, 112.4 ps at FF; pick g_pipe[0].u_pipe.other_s4_update[11]
    extracted:     mean 304.4 ps at SS, 190.0 ps at FF; the same register at 274.2 and 162.3 ps

Sign-off, one corner a session on the extracted parasitics, picks ``g_pipe[1].u_pipe.s0_token[46]``
at 304.7 ps. The flow therefore read every port path 30 ps better at SS than sign-off did (-17.5
against -50.4 ps on ``req_token[463]``), and 28 ps worse for hold at FF, where its hold repair put
chains of three and four delay cells on request and configuration inputs. On the same database,
the loading script as changed below picks sign-off's register and reads -50.45 ps on
``req_token[463]``, as sign-off does.

Changes (53d605f, a9f4bb9):

- After the tree, the loading script reads the SDC first as before the tree, loads the stage's
  parasitics (the extracted SPEF that the stage names, or placement estimates) and reads it again.
  The ECO, final, view and mode-SDC stages name their SPEF.
- ``read_constraints_again`` reads the SDC once more where a stage changes its tree or wires: after
  the route stage's first global route, its clock balance, each round's clock slew repair and each
  round's reroute; before the tree stage's timing repair; before the detailed route's reports. A
  probe read the SDC three times in one session with ``repair_design``, ``insert_buffer`` and
  ``repair_timing`` between, without error.
- The clock wire estimate on the clock layers moves into the loading script.

Slice 16's route stage ran before the second change (53d605f), picked once on placement
estimates, and ended at -71.3 ps on ``wake_ready`` timed from ``config_data[25]``, a register
72 ps after the mean on the global route's wires.

The top's balance against the slices
------------------------------------

The top's tree brought its regions to each slice's clock pin arrival (late, derated) plus the
slice view's ``max_clock_tree_path``, the latest register of the slice: 372.2 ps at SS on slice 15
against a mean of 304.4 ps, set by the configuration registers of the skew miss. The slice's port
budgets count from its mean, so the top launched the request buses 68 ps and more later than the
slice's budgets assume. The view script now writes each corner's mean clock arrival beside the view
(``qm_slice_CORNER.arrival``, without the SDC's driving cell, as the view is written: 275.32 ps
at SS for slice 15's final database), and the balance takes it, with the pin's arrival midway
between early and late (53d605f).

Top 43 ran the tree stage of 53d605f on top 41's placed database, in a separate checkout, with the
views of slice 15's final database written by the same commit. It is a trial on slice 15's
views, not a rebuild; the route stage was stopped in its first repair round to free the cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 41 (run record 35)
     - Top 43
   * - Balance target after the tree
     - 726.9 ps
     - 590.1 ps
   * - Setup after the tree (ps, TNS ns)
     - -154.6, -2.55
     - -119.9, -1.89
   * - Hold after the tree (ps)
     - -21.9
     - -20.0
   * - First global route
     - no overflow, 2,254,337 um
     - no overflow, 2,242,955 um, 48 min; balance target 697.7 ps on its wires
   * - First setup repair at the global route's estimate (ps)
     - -594.1 to -369.4 on ``u_slice3/req_chan[47]``
     - -974.6 to -456.3 on ``u_slice3/req_token[61]``

Worst setup after the tree by kind of path (a probe over every failing endpoint, on placement
estimates):

.. code-block:: text

    path                      top 41             top 43
    g_port -> u_slice3        -154.6 (74 ends)   -41.1 (13)
    g_port -> u_slice0        -112.2 (40)         -2.3 (5)
    g_port -> u_slice2         -89.2 (8)          met
    g_port -> u_slice1         -31.1 (2)          met
    u_slice2 -> g_port         -34.8 (8)        -119.9 (47)
    u_slice1 -> g_port          met              -13.3 (1)

The request buses now nearly meet after the tree, and the worst paths are slice 2's response
lanes to port 7's clock gates (``u_out_gate`` and the slots' gates): the gate's clock comes 124 ps
before the region's registers, its ENA setup is 57.5 ps (the synthesized ``ICGx1_ASAP7_75t_R``),
and the enable is decoded from the lane after 575 ps of flight repeaters and logic. At the global
route, both tops read the request buses to slice 3 400 to 850 ps worse than after their trees;
where that comes from (the flight nets' routes or their estimate) was not traced.

Slice 16
--------

Slice 16 ran from global placement to detailed route on 53d605f with six threads (synthesis is
slice 15's; its inputs did not change), the ECO's first round on a9f4bb9, its second on 1cd62db and
its third on d3e5ffb (below). Its route stage ran before ``read_constraints_again`` existed, so
the route stage's figures are on a pick made on placement estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - detailed placement
     - +21.4
     - +13.2
     - 10,759 um2, 54%
   * - clock tree
     - +33.4
     - +5.7
     - 11,117 um2, 56%; 1,811 hold buffers
   * - global route (three repair rounds)
     - -9.6, -8.9, -71.3 after each round
     - +1.6
     - 3 congested edges (limit 60), 11,363 um2, 57%
   * - detailed route
     - -62.5 (route stage's estimate and pick)
     - -0.2
     - markers after each iteration: 20707 5216 4711 412 83 39 31 31 1 (99 minutes, beside top
       43's route stage)
   * - ECO, first round, as loaded (extracted, sign-off's pick)
     - -56.8
     - -1.7
     - 33 slew pins
   * - ECO, first round, repaired (before its route)
     - -32.4
     - +2.0
     - 122 early port registers delay-buffered on 28 leaves; 3 delay buffers out above late ones, 73
       late registers left; 195 cells added, 139 hold buffers, 21 hold delay cells; markers after
       each iteration 1685 410 316 11 9 9 0
   * - ECO, second round, as loaded
     - -30.7
     - +2.0
     - mean port register clock 313.7 ps
   * - ECO, second round, repaired
     - -28.0
     - +3.4
     - 52 early registers delay-buffered on 11 leaves; five route-stage clock buffers out above 80
       late registers (``clock_split_route3_19``, ``3_20``, ``3_25``, ``2_15``, ``3_26``), none left
       late; 75 cells added; markers 596 194 189 1 1 0
   * - final after two rounds
     - -12.5
     - +3.4
     - ``wake_ready`` into ``u_wake_fifo.occupied[2]``

Sign-off after two rounds
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/qm_slice.toml --record`` on the final database of the second round (1cd62db):
SIGNOFF FAIL, 25 checks passed, among them routing, DRC, LVS, equivalence, electrical, the gate-level
simulation, power, mutants and coverage.

.. code-block:: text

    FAIL  slack   setup/func/SS, setup/bist/SS: -12.5 ps, wake_ready to u_wake_fifo.occupied[2]/D;
                  15 of 11552 endpoints, -98.5 ps in all
                  hold/func/FF, hold/shift/FF, hold/bist/FF: -0.5 ps, req_chan[45] to
                  g_queue[5].u_queue.input_entry[2]/D; 1 endpoint
    OPEN  clocks  port_skew SS: 64.7 ps against 46.9 ps, g_queue[2].u_queue.g_entry[3].data[1]
                  at 372.5 ps, mean 307.8 ps; 5 of 963 port registers; TT: 52.0 ps, 2 registers

The setup path's capture register had two of the first round's delay buffers and sat 42 ps before
the mean; its data leaves ``wake_ready`` through an OA21 with 25 loads (132 ps of slew). The hold
miss is a capture register behind ``clock_split_route2_16``, a route-stage clock buffer. The flow
read +3.4 ps of hold at FF where sign-off read -0.5 ps: sign-off's FF pick is
``g_queue[3].u_queue.g_entry[0].data[70]`` (176.5 ps); the flow's FF pick was not printed. The
BIST workload's power and IR (``signoff/qm_slice.bist.toml --only power,ir``) passed: 71.12 mW.

The third round and an incident
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third round's first run stopped in setup repair with a segmentation fault in its first pin swap
(``rsz::SwapPinsMove::swapPins`` to ``dbITerm::disconnect`` to
``grt::GlobalRouter::addDirtyNet``). Without pin swaps (d3e5ffb) it crashed in its first rebuffer (``GlobalRouter::getPinGridPositions`` from ``makeBufferedNetGroute``), and without buffering (2e64d1a) in its first resize (``addDirtyNet`` from ``dbInst::swapMaster``). Probes on the second round's database reproduced the rebuffer crash, and showed that within a router session begun with ``pin_access`` and ``global_route -start_incremental`` a resize runs and a rebuffer stops with RSZ-0074; removing the database's 369,200 guides first did not help. The
make command that started the second run also rebuilt the slice's tree and route stages, since
3bda6c7 had changed ``flow/cts.tcl`` and ``flow/global_route.tcl`` (for the top; the slice's tree is
unchanged by it). That rebuild was stopped in its detailed route; slice 16's route-stage databases
and logs were overwritten by it, and the figures above for those stages are from this record's
notes of the earlier logs. The rebuild's figures, for what they show of ``read_constraints_again``
in the route stage: tree +23.2 ps, hold +5.9 ps; route rounds +1.3, -8.3 and -45.0 ps, hold +4.9
ps, no congested edge. The third round then ran with the Makefile's command lines for ``ECO=3``
from the second round's database, final stage and GDS included.

Third and fourth rounds
~~~~~~~~~~~~~~~~~~~~~~~

The setup repair in a global router session (d5e165e) ran: sizing and pin swaps read -12.5 to
+10.4 ps, and the round took ``clock_split_route2_16`` out above 395 registers (the hold miss of
the second round) and added 14 hold buffers (markers 333 144 126 1 1 0). Its final stage read
-8.7 ps (TNS -0.027 ns) and +4.0 ps of hold: the repair had been judged on the reference register
picked as loaded, before the clock buffer came out. ``signoff run --record`` on it (d5e165e):
SIGNOFF OPEN, 25 checks passed; slack and clocks open.

.. code-block:: text

    OPEN  slack   setup/func/SS, setup/bist/SS: -8.7 ps, wake_ready to u_wake_fifo.occupied[3]/D;
                  5 of 11552 endpoints, -27.1 ps in all (hold now passes)
    OPEN  clocks  port_skew SS: 65.5 ps against 46.9 ps, g_queue[2].u_queue.g_entry[3].data[1]
                  at 372.5 ps, mean 307.0 ps; 5 of 963 port registers; TT: 52.5 ps, 2 registers

The five failing paths leave ``wake_ready`` through one OA21 with 25 loads (133 ps of slew); the
other twenty loads have 0.1 to 48.9 ps of slack, so moving them behind a buffer would break them
instead. A probe on the third round's database, in a router session, cloned that OA21
(``repair_timing -sequence unbuffer,sizeup,clone,vt_swap``) and read +16.1 ps. The late register
is the first of a scan chain: ``scan_in`` drives its SI pin, and sign-off counts it as a port
register, while the ECO left SI endpoints out with SE ones and counted 962. Changes for the fourth
round: the reference register is picked again after the ECO's clock edits, setup repair may clone
gates (b9fef5d), and SI endpoints count (3a9d5e8; be783ab, which took the outputs' fan-in
instead, stopped at its first line on a command that the timer does not have, and is reverted).

The fourth round counted 973 port registers, took ``clock_split_route1_8`` and
``clock_split_route1_10`` out above the entry registers of ``g_queue[2]`` (38 registers each),
delay-buffered one early register, cloned the OA21 (-8.7 to +14.3 ps on its estimate) and added
hold buffers at 21 endpoints.

Its route took markers 410 147 131 6 3 3 0, and the final stage read +7.7 ps at SS and +6.0 ps of
hold at FF.

Sign-off after four rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/qm_slice.toml --record`` on the fourth round's final database (3a9d5e8): 25
checks passed, among them routing (no router violation), DRC, LVS, equivalence, electrical,
parasitics, corners, the gate-level simulation, power, IR, mutants and coverage. Setup and hold
pass in every mode and corner: +7.5 ps at SS, +6.0 ps at FF. The verdict was SIGNOFF FAIL only
because the pending row for setup had nothing left under it; the row is removed, and ``signoff run --only slack,clocks`` with the changed pending list then passed slack and left clocks open. The Makefile's default is now four rounds (``ECO ?= 4``), the flow of this database. What is open:

.. code-block:: text

    OPEN  clocks  port_skew/func/SS, port_skew/bist/SS: 53.3 ps against 46.9 ps,
                  g_queue[2].u_queue.g_entry[3].data[70] at 360.1 ps, mean 306.9 ps;
                  4 of 963 port registers (TT passes)

The four are entry registers of input queue 2, behind the entry's clock gate and the tree below it,
with no route-stage buffer left above them: the ECO can move a late register only above such a
buffer, so a fifth round would not move them.

Other figures of the same database: BIST workload power 71.12 mW against 75.93 mW functional; IR
drop 0.32% (2.25 mV) functional and 0.32% (2.24 mV) BIST, without the factor 1.25, estimates;
``scripts/scan_shift``: 16 chains of 327 to 331 flops, PASS; ``scripts/x_check``: PASS;
``scripts/check_slvt``: 1.30% SLVT; ``scripts/check_utilization``: 56.8% (44.0% standard cells);
synthesized cells 20,871 (sign-off's count), 29,901 placed cells without fill and taps.
``runs/qm_slice_routed.png`` is this database.

Top 44: the port gates split, LVT gates without trees
-----------------------------------------------------

Top 43's worst paths after the tree ended at a clock gate: the enable of port 7's output register
and reorder slots, decoded from slice 2's response lanes, against a gate clocked 124 ps ahead of
its region's registers (the gate's own delay and the tree that the tree builder put behind each
66-register gate) with the 57.5 ps of enable setup of the synthesized ``ICGx1_ASAP7_75t_R``.
Changes (3bda6c7, 3bc2a3d):

- RTL: each reorder slot and the output register of a core port are clocked through three gates
  of 22 registers on the same enable. The top's bench (17 of 17 items) and the port head proof
  (with its mutant) pass on it.
- Tree stage: the level's ``clock_gate_master`` applies to the top too (``ICGx4_ASAP7_75t_L``,
  44 ps of enable setup at SS), and a gate with at most 24 registers drives them with no tree of
  its own.
- Route stage: the first route, balanced, is written to ``9_0_first_route.odb`` before the repair
  rounds, and the log states the flight nets' guide length by layer and the worst path.
- Placement: the top's netlist with the split gates diverged in global placement with the placer's
  default step, first in the routability stage (GPL-0305, 28 congestion estimates, the unregioned
  cells' overflow swinging between 0.24 and 0.43 for 2,000 iterations). Three probes of the same
  placement, four threads each: routability checked from an overflow of 0.2 diverged at 0.16
  (GPL-0307, which advises a smaller ``max_phi_coef``); a target density of 0.66 finished, with the
  unregioned cells at an overflow of 0.48 and an HPWL figure of 4.0e6 after a divergence and
  revert; ``-max_phi_coef 1.03`` converged in every region, HPWL figure 1.146e6 (top 41: 1.621e6).
  The top's placement takes 1.03.

Top 44 ran from synthesis on 3bda6c7 and from global placement on 3bc2a3d, eight threads, in a
separate checkout, on the views of slice 16's final database after two ECO rounds (mean clock
arrival 279.33 ps at SS, 216.88 at TT, 181.57 at FF). It is a trial: slice 16's third round
changes the slice after these views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps, TNS ns)
     - Hold (ps)
     - Notes
   * - synthesis
     - 
     - 
     - 61,301 cells, 438 clock gates
   * - detailed placement
     - -3.1, -0.006
     - +4.4
     - 95,360 um2 (78% with the slices); 4,239 flight repeaters on 1,857 nets
   * - clock tree
     - -20.9, -0.138
     - +2.7
     - 438 gates as ``ICGx4_ASAP7_75t_L``, 412 of them without a tree, 427 moved up their region's
       tree; balance target 612.9 ps; 95,869 um2

   * - first global route, balanced
     - -132.0
     - 
     - no overflow, 2,055,770 um, 27 min (top 43: 2,242,955 um); balance target 675.5 ps; worst
       path slice 2's ``rsp_west_token[47]`` to the lane stage of channel 0
   * - route stage, first round's electrical and setup repair
     - -919.7 before, -745.8 after, on ``u_slice2/req_valid[4]``
     - -34.2 (1,154 ends)
     - 388 buffers on 276 nets; the round's hold repair had not left its first iteration after 55
       minutes, and the stage was stopped there

The first route, balanced, is kept (``9_0_first_route.odb``). Its flight nets' guides run 338,463
um on M7, 44,821 on M6, 115,144 on M5, 32,289 on M4, 52,305 on M3, 15,214 on M2 and 3,704 on M1:
a third of their length is below M6, where the placement and tree stages estimate them. The worst
path after the balance (-132.0 ps) leaves slice 2's pin into 19 loads (76.4 fF, 471.8 ps from the
pin's clock) and has 384.6 and 221.0 ps of wire delay on two of its flight segments.

On that database, a probe with the route's parasitics read ``u_slice2/req_valid[4]`` at +96.7 ps
(from ``g_port[4].u_port.bus_valid[2]``, whose INVx1 drives the flight at 240.7 ps of slew). The
stage read -919.7 ps there at the start of its setup repair, after only the electrical repair's 388
buffers. So the route stage's large setup misses on the request buses, in tops 41, 43 and 44, come
with its electrical repair, not with the route itself. The probe's own electrical repair stopped
with GRT-0183 (a heap underflow in the router's maze route) and did not show which buffers do it.
The legalizer of every stage may move a cell 500 um across and 400 um up or down (``legalizer_displacement`` of the top),
which would carry a buffer far from its net; that was not checked.

Verification on the changed RTL
-------------------------------

- ``signoff run signoff/qm_top.toml --only lock,design,bench`` on the split port gates (before
  3bda6c7, the same RTL): bench 17 of 17 items; ``tests/cases/port_head/run.sh``: the head
  invariant holds, and its mutant fails.
- ``.ci/run`` in a fresh clone of 3a9d5e8 with an empty HOME: 9 passed, 0 failed, 1,431 s (the top's
  bench, mutants and coverage, the slice through global placement, the early sign-off of both
  levels, the BIST fault test, both proofs and the pin-depth check on the top's new netlist).

Not run
-------

- The top's detailed route, final stage, GDS and ``signoff run``; flat timing and the clock-tree
  check, which need both levels' sign-off outputs; the top's scan shift, four-state run, power and
  IR.
- Top 44's views came from slice 16 after two ECO rounds; the slice's final database changed in
  its third and fourth rounds (clock buffers out above 395 and 76 registers, a cloned gate, hold
  buffers). The views were not written again.
- Slice 16's route stage ran on 53d605f, before ``read_constraints_again``; a rebuild of that stage
  on 3bda6c7 was stopped in its detailed route (above).
- The route-stage repair that turns +96.7 ps into -919.7 ps on the top's request buses was not
  traced to a cell.
- ``-resistance_aware`` and per-net layer ranges for the flight nets were not tried.
